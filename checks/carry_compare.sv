// Carry compare of the coalescer

module vaf_coalescer_carry_compare (
  input logic              clk,
  input logic [1:0][34:0]  high_next,
  input logic [15:0][40:0] tag_line,
  input logic [1:0][15:0]  next_high_equal,
  input logic [3:0]        look_valid,
  input logic [3:0]        compare_look_valid,
  input logic [3:0][40:0]  look_line,
  input logic [3:0][40:0]  compare_line,
  input logic [3:0][3:0]   look_equal,
  input logic [3:0][3:0]   look_ahead
);

  // Match the carry-free compare with one tag to the sum
  // One lane and tag at a time, because the solver doesn't finish all 32 together.
`ifdef CLAIM_TAG
  always_comb assert (next_high_equal[`CLAIM_LANE][`CLAIM_TAG] == (high_next[`CLAIM_LANE] == tag_line[`CLAIM_TAG][40:6]));
`else

  // Match the compares of line L + 1 within the entry to whole lines
  always_comb begin
    for (int k = 1; k < 4; k++) begin
      for (int j = 0; j < k; j++) begin
        if ((k % 2) != (j % 2) && !((k % 2 == 1) && (j == k - 1))) begin
          assert (look_equal[k][j] == (look_valid[k] && look_valid[j] && (look_line[k] == look_line[j])));
        end
      end
    end
  end

  // Match the compares of line L + 1 with the entry ahead to whole lines
  always_comb begin
    for (int k = 1; k < 4; k += 2) begin
      for (int j = 0; j < 4; j += 2) begin
        assert (look_ahead[k][j] == (look_valid[k] && compare_look_valid[j] && (look_line[k] == compare_line[j])));
      end
    end
  end
`endif

endmodule

bind vaf_coalescer vaf_coalescer_carry_compare u_carry_compare (
  .clk, .high_next, .tag_line, .next_high_equal, .look_valid, .compare_look_valid, .look_line, .compare_line,
  .look_equal, .look_ahead
);
