// Vertex tag FIFO

module vaf_tag_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        tag_push,
  input  logic [15:0] tag_data,
  output logic        tag_full,
  input  logic        tag_pop,
  output logic [15:0] tag_head
);

  // The head register is the oldest of the 64 places, so tag_head comes from a flip-flop.
  localparam int ROWS = 63;

  logic [15:0]     row_tag [64];
  logic [ROWS-1:0] row_clk;
  logic [5:0]      write_row;
  logic [5:0]      read_row;
  logic [5:0]      row_count;
  logic            rows_empty;
  logic            head_valid;
  logic            push;
  logic            head_free;
  logic            head_load;
  logic            row_write;
  logic            row_read;
  logic            almost_full;
  logic [5:0]      write_row_next;
  logic [5:0]      read_row_next;

  // Ignore pushes while full
  assign push = tag_push & !tag_full;

  // FIFO control
  assign rows_empty = row_count == 6'd0;
  assign head_free = !head_valid | tag_pop;
  assign head_load = head_free & (!rows_empty | push);
  assign row_read = head_free & !rows_empty;
  assign row_write = push & !(head_free & rows_empty);
  assign almost_full = (row_count == 6'(ROWS - 1)) & head_valid;

  // Step the pointers
  assign write_row_next = (write_row == 6'(ROWS - 1)) ? 6'd0 : write_row + 6'd1;
  assign read_row_next = (read_row == 6'(ROWS - 1)) ? 6'd0 : read_row + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_row <= 6'd0;
      read_row <= 6'd0;
      row_count <= 6'd0;
      head_valid <= 1'b0;
      tag_full <= 1'b0;
    end else begin
      if (row_write) begin
        write_row <= write_row_next;
      end
      if (row_read) begin
        read_row <= read_row_next;
      end
      if (row_write & !row_read) begin
        row_count <= row_count + 6'd1;
      end else if (row_read & !row_write) begin
        row_count <= row_count - 6'd1;
      end
      if (head_free) begin
        head_valid <= head_load;
      end
      tag_full <= !tag_pop & (tag_full | (almost_full & push));
    end
  end

  // Storage rows
  // Every accepted tag is written at the write row, which is free whenever a push is accepted. Only the
  // pointer depends on the pop, so the late tag_pop stays off the row clock gates.
  for (genvar r = 0; r < ROWS; r++) begin : g_row

    logic [15:0] stored;

    vaf_clock_gate u_row_gate (
      .clk(clk),
      .enable(push & (write_row == 6'(r))),
      .test_enable(test_enable),
      .gated_clk(row_clk[r])
    );

    always_ff @(posedge row_clk[r]) begin
      stored <= tag_data;
    end

    assign row_tag[r] = stored;

  end

  // Pad the read select to 64 inputs
  // Row 63 is never addressed.
  assign row_tag[63] = 16'd0;

  // Head register
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_head <= 16'd0;
    end else if (head_load) begin
      tag_head <= rows_empty ? tag_data : row_tag[read_row];
    end
  end

endmodule
