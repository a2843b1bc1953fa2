// Line request queue

module vaf_request_queue #(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     port_en,
  input  logic [LANES*2-1:0]       request_valid,
  input  logic [LANES*2-1:0][40:0] request_line,
  input  logic [LANES*2-1:0][5:0]  request_slot,
  output logic [3:0]               request_room,
  output logic                     req_valid,
  output logic [40:0]              req_line,
  output logic [5:0]               req_slot,
  input  logic                     req_ready,
  output logic                     request_empty
);

  localparam int LOOKUPS = LANES * 2;
  localparam int DEPTH = 8;
  localparam int ROWS = DEPTH - 1;

  logic                     head_present;
  logic [40:0]              head_line;
  logic [5:0]               head_slot;
  logic [ROWS-1:0][40:0]    row_line;
  logic [ROWS-1:0][5:0]     row_slot;
  logic [2:0]               read_row;
  logic [2:0]               write_row;
  logic [2:0]               stored_count;
  logic [LOOKUPS-1:0][40:0] staged_line;
  logic [LOOKUPS-1:0][5:0]  staged_slot;
  logic [2:0]               staged_count;
  logic [2:0]               incoming_count;

  logic                     open_if_ready;
  logic [40:0]              line_if_ready;
  logic [40:0]              line_if_wait;
  logic [5:0]               slot_if_ready;
  logic [5:0]               slot_if_wait;
  logic                     present_if_ready;
  logic                     present_if_wait;
  logic [3:0]               room_if_ready;
  logic                     from_rows;
  logic                     candidate_valid;
  logic [40:0]              candidate_line;
  logic [5:0]               candidate_slot;
  logic                     consumed;
  logic                     consume_if_ready;
  logic                     consume_if_wait;
  logic [2:0]               read_now;
  logic [2:0]               stored_now;
  logic [ROWS-1:0]          row_write;
  logic [ROWS-1:0][2:0]     row_rank;
  logic [3:0]               occupied;
  logic [3:0]               room_if_hold;
  logic [3:0]               room_if_pop;

  // Drive the port from the head register
  assign req_valid = head_present && port_en;
  assign req_line = head_line;
  assign req_slot = head_slot;

  // Stage the new requests for one cycle
  always_comb begin
    incoming_count = '0;
    for (int r = 0; r < LOOKUPS; r++) begin
      incoming_count = incoming_count + {2'b00, request_valid[r]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_count <= '0;
    end else begin
      staged_count <= incoming_count;
    end
  end

  always_ff @(posedge clk) begin
    staged_line <= request_line;
    staged_slot <= request_slot;
  end

  // Apply the last head load to the row pointer and count
  // The registers lag one head load behind, which keeps req_ready off their inputs.
  assign read_now = (consumed && (read_row == 3'(ROWS - 1))) ? 3'd0 : read_row + {2'b00, consumed};
  assign stored_now = stored_count - {2'b00, consumed};

  // Choose the next head
  // The oldest stored row comes first. With no row stored, the first staged request goes straight to the head.
  assign from_rows = stored_now != 3'd0;
  assign candidate_valid = from_rows || (staged_count != 3'd0);
  assign candidate_line = from_rows ? row_line[read_now] : staged_line[0];
  assign candidate_slot = from_rows ? row_slot[read_now] : staged_slot[0];

  // Prepare the head for both values of req_ready
  // req_ready comes late from the pin, so it only selects between two prepared values in every register it
  // reaches.
  assign open_if_ready = req_valid || !head_present;
  assign line_if_ready = open_if_ready ? candidate_line : head_line;
  assign slot_if_ready = open_if_ready ? candidate_slot : head_slot;
  assign present_if_ready = open_if_ready ? candidate_valid : head_present;
  assign line_if_wait = head_present ? head_line : candidate_line;
  assign slot_if_wait = head_present ? head_slot : candidate_slot;
  assign present_if_wait = head_present || candidate_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_present <= 1'b0;
    end else begin
      head_present <= req_ready ? present_if_ready : present_if_wait;
    end
  end

  always_ff @(posedge clk) begin
    head_line <= req_ready ? line_if_ready : line_if_wait;
    head_slot <= req_ready ? slot_if_ready : slot_if_wait;
  end

  // Write every staged request into the rows
  // A request that also went straight to the head is skipped by the read row at the same edge, so the row writes
  // never wait for req_ready.
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      row_write[i] = 1'b0;
      row_rank[i] = '0;
      for (int r = 0; r < LOOKUPS; r++) begin
        if ((3'(r) < staged_count) &&
            ((4'(write_row) + 4'(r) == 4'(i)) || (4'(write_row) + 4'(r) == 4'(i + ROWS)))) begin
          row_write[i] = 1'b1;
          row_rank[i] = 3'(r);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      if (row_write[i]) begin
        row_line[i] <= staged_line[row_rank[i]];
        row_slot[i] <= staged_slot[row_rank[i]];
      end
    end
  end

  // Advance the row pointers
  assign consume_if_ready = open_if_ready && candidate_valid;
  assign consume_if_wait = !head_present && candidate_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      consumed <= 1'b0;
      read_row <= '0;
      write_row <= '0;
      stored_count <= '0;
    end else begin
      consumed <= req_ready ? consume_if_ready : consume_if_wait;
      read_row <= read_now;
      if ({1'b0, write_row} + {1'b0, staged_count} >= 4'(ROWS)) begin
        write_row <= write_row + staged_count - 3'(ROWS);
      end else begin
        write_row <= write_row + staged_count;
      end
      stored_count <= stored_now + staged_count;
    end
  end

  // Count free rows
  // The room counts the head, the stored rows, the staged requests and this cycle's new ones. Both rooms are
  // formed in full so that req_ready does not turn into a carry into the subtraction.
  assign occupied = {3'b000, head_present} + {1'b0, stored_now};
  assign room_if_hold = 4'(DEPTH) - occupied - {1'b0, staged_count} - {1'b0, incoming_count};
  assign room_if_pop = 4'(DEPTH + 1) - occupied - {1'b0, staged_count} - {1'b0, incoming_count};
  assign room_if_ready = req_valid ? room_if_pop : room_if_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_room <= 4'(DEPTH);
    end else begin
      request_room <= req_ready ? room_if_ready : room_if_hold;
    end
  end

  assign request_empty = !head_present && (stored_now == 3'd0) && (staged_count == 3'd0);

  // Check the push and the rows
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ({1'b0, incoming_count} <= request_room));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ({1'b0, stored_now} + {1'b0, staged_count} <= 4'(ROWS)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (head_present || (stored_now == 3'd0)));

endmodule
