// Index input queue

module vaf_index_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_en,
  input  logic        mbist_busy,
  input  logic        idx_valid,
  input  logic [31:0] idx_index,
  input  logic [15:0] idx_tag,
  output logic        idx_ready,
  output logic        head_valid,
  output logic [31:0] head_index,
  output logic [15:0] head_tag,
  input  logic        head_pop,
  output logic        queue_idle
);

  logic             ready_reg;
  logic [1:0]       entry_valid;
  logic [1:0]       entry_valid_next;
  logic [1:0][31:0] entry_index;
  logic [1:0][15:0] entry_tag;
  logic             write_pointer;
  logic             read_pointer;
  logic             push;

  // Gate the handshake
  // The room flag, port_en and mbist_busy are all flip-flop outputs, so idx_ready has no path
  // from an input.
  assign idx_ready = ready_reg & port_en & ~mbist_busy;
  assign push = idx_valid & idx_ready;

  // Mark entries filled and emptied
  always_comb begin
    entry_valid_next = entry_valid;
    if (head_pop) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  // Update flags and pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready_reg <= 1'b1;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ head_pop;
      ready_reg <= ~&entry_valid_next;
    end
  end

  // Load the free entry
  // The entry under the write pointer copies the pins whenever it is free, whether or not a
  // transfer happens, so neither idx_valid nor head_pop reaches the data enables.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (!entry_valid[e] && (write_pointer == 1'(e))) begin
        entry_index[e] <= idx_index;
        entry_tag[e] <= idx_tag;
      end
    end
  end

  // Present the head
  assign head_valid = entry_valid[read_pointer];
  assign head_index = entry_index[read_pointer];
  assign head_tag = entry_tag[read_pointer];

  // Report an empty queue
  assign queue_idle = ~head_valid & ~push;

endmodule
