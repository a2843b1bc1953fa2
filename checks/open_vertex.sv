// Open-vertex invariant of the sequencer

module vaf_sequencer_open_vertex (
  input logic clk,
  input logic rst,
  input logic vertex_active,
  input logic sequence_valid,
  input logic inv_pending,
  input logic front_empty,
  input logic coal_empty,
  input logic inv_go
);

  logic started = 1'b0;

  // Start from reset
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (rst);

  // Keep the sequence stage full while a vertex is open
  // The invalidation therefore needs no open-vertex term of its own while it waits for an empty front.
  always_comb if (started) assert (!vertex_active || sequence_valid);

  // Take the invalidation alike without the open-vertex term
  always_comb if (started) assert (inv_go == (inv_pending && front_empty && coal_empty));

endmodule

bind vaf_sequencer vaf_sequencer_open_vertex u_open_vertex (
  .clk, .rst, .vertex_active, .sequence_valid, .inv_pending, .front_empty, .coal_empty, .inv_go
);
