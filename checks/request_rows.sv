// Row pointers of the request queue

module vaf_request_queue_rows (
  input logic       clk,
  input logic       rst,
  input logic [2:0] incoming_count,
  input logic [3:0] request_room,
  input logic [2:0] read_row,
  input logic [2:0] read_now,
  input logic [2:0] write_row,
  input logic [2:0] stored_now,
  input logic [2:0] staged_count,
  input logic       head_present
);

  logic started = 1'b0;

  // Start from reset
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (rst);

  // Push no more than the room
  // The coalescer keeps to this, and the queue's own assertion checks it in every bench run.
  always_comb if (started && !rst) assume ({1'b0, incoming_count} <= request_room);

  // Keep both pointers on the seven rows
  always_comb if (started && !rst) begin
    assert (read_row <= 3'd6);
    assert (read_now <= 3'd6);
    assert (write_row <= 3'd6);
    assert ({1'b0, stored_now} + {1'b0, staged_count} <= 4'd7);
    assert (head_present || (stored_now == 3'd0));
  end

endmodule

bind vaf_request_queue vaf_request_queue_rows u_rows (
  .clk, .rst, .incoming_count, .request_room, .read_row, .read_now, .write_row, .stored_now, .staged_count,
  .head_present
);
