// Line coalescer

module vaf_coalescer #(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,
  input  logic                     gen_valid,
  input  logic                     gen_last,
  input  logic [LANES-1:0]         gen_lane_valid,
  input  logic [LANES-1:0][47:0]   gen_addr,
  input  logic [LANES-1:0][3:0]    gen_type,
  input  logic [LANES-1:0][1:0]    gen_count,
  input  logic [LANES-1:0][3:0]    gen_attr,
  output logic                     coal_stall,
  output logic                     coal_empty,
  input  logic                     inv_go,
  input  logic                     mbist_clear,
  output logic                     entry_valid,
  output logic [63:0]              entry,
  input  logic                     queue_full,
  output logic [LANES*2-1:0]       request_valid,
  output logic [LANES*2-1:0][40:0] request_line,
  output logic [LANES*2-1:0][5:0]  request_slot,
  input  logic [3:0]               request_room,
  input  logic [2:0]               pool_count,
  input  logic [LANES*2-1:0][5:0]  pool_slot,
  output logic [2:0]               take_count,
  output logic [LANES*2-1:0]       leave_valid,
  output logic [LANES*2-1:0][5:0]  leave_slot,
  output logic [LANES*2-1:0]       raise_valid,
  output logic [LANES*2-1:0][5:0]  raise_slot
);

  localparam int LOOKUPS = LANES * 2;
  localparam int RANK_BITS = $clog2(LOOKUPS);

  // Recent lines
  logic [15:0]                     tag_valid;
  logic [15:0][40:0]               tag_line;
  logic [15:0][5:0]                tag_slot;
  logic [15:0][5:0]                tag_low_before;
  logic [15:0]                     tag_clk;
  logic [3:0]                      oldest;

  // Compare stage
  logic [LANES-1:0][4:0]           lane_size;
  logic [LANES-1:0][7:0]           lane_end;
  logic [LANES-1:0]                lane_cross;
  logic [LANES-1:0]                lane_wrap;
  logic [LANES-1:0][34:0]          high_next;
  logic [LOOKUPS-1:0]              look_valid;
  logic [LOOKUPS-1:0][40:0]        look_line;
  logic [LOOKUPS-1:0][5:0]         look_low;
  logic [LANES-1:0][15:0]          high_equal;
  logic [LANES-1:0][15:0]          next_high_equal;
  logic [LOOKUPS-1:0][15:0]        look_hit;
  logic [LOOKUPS-1:0][LOOKUPS-1:0] look_equal;
  logic [LOOKUPS-1:0][LOOKUPS-1:0] look_first;
  logic [LOOKUPS-1:0][LOOKUPS-1:0] look_ahead;

  logic                            compare_valid;
  logic                            compare_last;
  logic [LANES-1:0]                compare_lane_valid;
  logic [LANES-1:0]                compare_cross;
  logic [LANES-1:0][6:0]           compare_offset;
  logic [LANES-1:0][3:0]           compare_type;
  logic [LANES-1:0][1:0]           compare_count;
  logic [LANES-1:0][3:0]           compare_attr;
  logic [LOOKUPS-1:0]              compare_look_valid;
  logic [LOOKUPS-1:0][40:0]        compare_line;
  logic [LOOKUPS-1:0]              compare_hit;
  logic [LOOKUPS-1:0][15:0]        compare_hit_position;
  logic [LOOKUPS-1:0][LOOKUPS-1:0] compare_first;
  logic [LOOKUPS-1:0][LOOKUPS-1:0] compare_ahead;

  // Allocate stage
  logic [LOOKUPS-1:0]              ahead_new;
  logic [LOOKUPS-1:0][5:0]         ahead_slot;
  logic [15:0]                     ahead_written;

  logic [LOOKUPS-1:0]              duplicate;
  logic [LOOKUPS-1:0]              forward;
  logic [LOOKUPS-1:0]              replaced;
  logic [LOOKUPS-1:0]              miss;
  logic [LOOKUPS-1:0][2:0]         rank;
  logic [2:0]                      miss_count;
  logic [LOOKUPS-1:0][5:0]         hit_slot;
  logic [LOOKUPS-1:0][5:0]         forward_slot;
  logic [LOOKUPS-1:0][5:0]         base_slot;
  logic [LOOKUPS-1:0][5:0]         slot;
  logic                            stall;
  logic                            go;
  logic [LOOKUPS-1:0][40:0]        rank_line;
  logic [LOOKUPS-1:0][5:0]         look_low_before;
  logic [LOOKUPS-1:0][5:0]         rank_low_before;
  logic                            compare_load;
  logic                            compare_clk;
  logic                            ahead_clk;
  logic                            clear_lines;
  logic [15:0]                     write_position;
  logic [15:0][3:0]                position_distance;
  logic [15:0][RANK_BITS-1:0]      position_rank;
  logic [LOOKUPS-1:0][3:0]         leave_position;

  // Size each lane and find line crossings
  for (genvar l = 0; l < LANES; l++) begin : g_size
    vaf_attr_size u_size (
      .attr_type(gen_type[l]),
      .attr_count(gen_count[l]),
      .size(lane_size[l])
    );
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_end[l] = {1'b0, gen_addr[l][6:0]} + {3'b000, lane_size[l]} - 8'd1;
      lane_cross[l] = gen_valid && gen_lane_valid[l] && lane_end[l][7];
      lane_wrap[l] = &gen_addr[l][12:7];
      look_valid[2*l] = gen_valid && gen_lane_valid[l];
      look_valid[2*l+1] = lane_cross[l];
      look_line[2*l] = gen_addr[l][47:7];
      look_line[2*l+1][5:0] = gen_addr[l][12:7] + 6'd1;
      look_line[2*l+1][40:6] = lane_wrap[l] ? high_next[l] : gen_addr[l][47:13];
    end
  end

  // Form the carried upper line bits
  // Only the compare register takes the sum. Every compare with line L + 1 uses plus_one_equal instead, so no
  // adder sits before the compare and no entry waits.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      high_next[l] = gen_addr[l][47:13] + 35'd1;
    end
  end

  // Compare a + 1 with t without a carry chain
  // With t = a + 1, the carry into bit i is a[i-1] AND NOT t[i-1], and 1 into bit 0, so every bit of a XOR t must
  // equal that carry. The converse follows bit by bit from bit 0, so the result is exact modulo 2^35.
  function automatic logic plus_one_equal(input logic [34:0] a, input logic [34:0] t);
    return (a ^ t) == {a[33:0] & ~t[33:0], 1'b1};
  endfunction

  // Compare with the recent lines
  // Line b is matched against each tag's low bits minus one, stored at insertion, so that no adder sits before the
  // wide compare.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < 16; p++) begin
        high_equal[l][p] = (gen_addr[l][47:13] == tag_line[p][40:6]);
        next_high_equal[l][p] = plus_one_equal(gen_addr[l][47:13], tag_line[p][40:6]);
        look_hit[2*l][p] = look_valid[2*l] && tag_valid[p] && high_equal[l][p] &&
                           (gen_addr[l][12:7] == tag_line[p][5:0]);
        look_hit[2*l+1][p] = look_valid[2*l+1] && tag_valid[p] && (gen_addr[l][12:7] == tag_low_before[p]) &&
                             (lane_wrap[l] ? next_high_equal[l][p] : high_equal[l][p]);
      end
    end
  end

  // Find repeated lines in the entry
  // Every compare against a line b takes the carried upper bits as a late choice, to keep the select off wide nets.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      look_low[2*l] = gen_addr[l][12:7];
      look_low[2*l+1] = gen_addr[l][12:7] + 6'd1;
    end
  end

  always_comb begin
    look_equal = '0;
    for (int k = 0; k < LOOKUPS; k++) begin
      for (int j = 0; j < k; j++) begin
        if ((k % 2 == 1) && (j % 2 == 1)) begin
          look_equal[k][j] = look_valid[k] && look_valid[j] && (look_line[k-1] == look_line[j-1]);
        end else if ((k % 2 == 1) && (j != k - 1)) begin
          look_equal[k][j] = look_valid[k] && look_valid[j] && (look_low[k] == look_low[j]) &&
                             (lane_wrap[k/2] ? plus_one_equal(gen_addr[k/2][47:13], gen_addr[j/2][47:13]) :
                                               (gen_addr[k/2][47:13] == gen_addr[j/2][47:13]));
        end else if ((k % 2 == 0) && (j % 2 == 1)) begin
          look_equal[k][j] = look_valid[k] && look_valid[j] && (look_low[k] == look_low[j]) &&
                             (lane_wrap[j/2] ? plus_one_equal(gen_addr[j/2][47:13], gen_addr[k/2][47:13]) :
                                               (gen_addr[k/2][47:13] == gen_addr[j/2][47:13]));
        end else if ((k % 2 == 0) && (j % 2 == 0)) begin
          look_equal[k][j] = look_valid[k] && look_valid[j] && (look_line[k] == look_line[j]);
        end
      end
    end
  end

  always_comb begin
    look_first = '0;
    for (int k = 0; k < LOOKUPS; k++) begin
      for (int j = 0; j < k; j++) begin
        look_first[k][j] = look_equal[k][j];
        for (int i = 0; i < j; i++) begin
          if (look_equal[k][i]) begin
            look_first[k][j] = 1'b0;
          end
        end
      end
    end
  end

  // Compare with the entry ahead
  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      for (int j = 0; j < LOOKUPS; j++) begin
        if ((k % 2 == 1) && (j % 2 == 1)) begin
          look_ahead[k][j] = look_valid[k] && compare_look_valid[j] && (look_line[k-1] == compare_line[j-1]);
        end else if (k % 2 == 1) begin
          look_ahead[k][j] = look_valid[k] && compare_look_valid[j] && (look_low[k] == compare_line[j][5:0]) &&
                             (lane_wrap[k/2] ? plus_one_equal(gen_addr[k/2][47:13], compare_line[j][40:6]) :
                                               (gen_addr[k/2][47:13] == compare_line[j][40:6]));
        end else begin
          look_ahead[k][j] = look_valid[k] && compare_look_valid[j] && (look_line[k] == compare_line[j]);
        end
      end
    end
  end

  // Register the compare stage
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      compare_look_valid <= '0;
      compare_lane_valid <= '0;
    end else if (!stall) begin
      compare_valid <= gen_valid;
      compare_look_valid <= look_valid;
      compare_lane_valid <= gen_valid ? gen_lane_valid : '0;
    end
  end

  // Gate the wide compare register
  // The stall then drives one clock gate rather than every enable.
  assign compare_load = gen_valid && !stall;

  vaf_clock_gate u_compare_gate (
    .clk(clk),
    .enable(compare_load),
    .test_enable(test_enable),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_last <= gen_last;
    compare_cross <= lane_cross;
    for (int l = 0; l < LANES; l++) begin
      compare_offset[l] <= gen_addr[l][6:0];
    end
    compare_type <= gen_type;
    compare_count <= gen_count;
    compare_attr <= gen_attr;
    compare_line <= look_line;
    for (int k = 0; k < LOOKUPS; k++) begin
      compare_hit[k] <= |look_hit[k];
    end
    compare_hit_position <= look_hit;
    compare_first <= look_first;
    compare_ahead <= look_ahead;
  end

  // Classify against the entry ahead
  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      duplicate[k] = |compare_first[k];
      forward[k] = |(compare_ahead[k] & ahead_new);
      replaced[k] = |(compare_hit_position[k] & ahead_written);
      miss[k] = compare_look_valid[k] && !duplicate[k] && !forward[k] && (!compare_hit[k] || replaced[k]);
    end
  end

  // Read the hit slots
  // A position that the entry ahead left alone still holds its slot, so the slot is read a stage late.
  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      hit_slot[k] = '0;
      for (int p = 0; p < 16; p++) begin
        hit_slot[k] = hit_slot[k] | (compare_hit_position[k][p] ? tag_slot[p] : 6'd0);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      forward_slot[k] = '0;
      for (int j = 0; j < LOOKUPS; j++) begin
        forward_slot[k] = forward_slot[k] | ((compare_ahead[k][j] && ahead_new[j]) ? ahead_slot[j] : 6'd0);
      end
    end
  end

  // Rank the misses
  always_comb begin
    miss_count = '0;
    for (int k = 0; k < LOOKUPS; k++) begin
      rank[k] = miss_count;
      miss_count = miss_count + {2'b00, miss[k]};
    end
  end

  // Resolve each lookup's slot
  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      if (forward[k]) begin
        base_slot[k] = forward_slot[k];
      end else if (miss[k]) begin
        base_slot[k] = pool_slot[rank[k][RANK_BITS-1:0]];
      end else begin
        base_slot[k] = hit_slot[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      slot[k] = base_slot[k];
      for (int j = 0; j < k; j++) begin
        if (compare_first[k][j]) begin
          slot[k] = base_slot[j];
        end
      end
    end
  end

  // Stall on a missing slot or row
  assign stall = compare_valid && ((miss_count > pool_count) || ({1'b0, miss_count} > request_room) || queue_full);
  assign go = compare_valid && !stall;
  assign coal_stall = stall;
  assign coal_empty = !compare_valid;

  // Gather new lines by rank
  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      look_low_before[k] = compare_line[k][5:0] - 6'd1;
    end
  end

  always_comb begin
    rank_line = '0;
    rank_low_before = '0;
    for (int r = 0; r < LOOKUPS; r++) begin
      for (int k = 0; k < LOOKUPS; k++) begin
        rank_line[r] = rank_line[r] | ((miss[k] && (rank[k] == 3'(r))) ? compare_line[k] : 41'd0);
        rank_low_before[r] = rank_low_before[r] | ((miss[k] && (rank[k] == 3'(r))) ? look_low_before[k] : 6'd0);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < LOOKUPS; r++) begin
      request_valid[r] = go && (3'(r) < miss_count);
      request_line[r] = rank_line[r];
      request_slot[r] = pool_slot[r];
    end
  end

  // Insert from the oldest position
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      position_distance[p] = 4'(p) - oldest;
      write_position[p] = go && (position_distance[p] < {1'b0, miss_count});
      position_rank[p] = position_distance[p][RANK_BITS-1:0];
    end
  end

  always_comb begin
    for (int r = 0; r < LOOKUPS; r++) begin
      leave_position[r] = oldest + 4'(r);
      leave_valid[r] = go && (3'(r) < miss_count) && tag_valid[leave_position[r]];
      leave_slot[r] = tag_slot[leave_position[r]];
    end
  end

  // Clear the recent lines
  // The clear lands one edge after the request to keep it off the wide fan-out. No entry reaches the compare
  // stage that early.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_lines <= 1'b0;
    end else begin
      clear_lines <= inv_go || mbist_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_lines) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= tag_valid | write_position;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest <= '0;
    end else if (go) begin
      oldest <= oldest + {1'b0, miss_count};
    end
  end

  for (genvar p = 0; p < 16; p++) begin : g_tag
    vaf_clock_gate u_tag_gate (
      .clk(clk),
      .enable(write_position[p]),
      .test_enable(test_enable),
      .gated_clk(tag_clk[p])
    );

    logic [40:0] line_held;
    logic [5:0]  low_before_held;
    logic [5:0]  slot_held;

    always_ff @(posedge tag_clk[p]) begin
      line_held <= rank_line[position_rank[p]];
      low_before_held <= rank_low_before[position_rank[p]];
      slot_held <= pool_slot[position_rank[p]];
    end

    assign tag_line[p] = line_held;
    assign tag_low_before[p] = low_before_held;
    assign tag_slot[p] = slot_held;
  end

  // Keep this entry's insertions
  always_ff @(posedge clk) begin
    if (rst || clear_lines) begin
      ahead_new <= '0;
      ahead_written <= '0;
    end else if (!stall) begin
      ahead_new <= miss;
      ahead_written <= write_position;
    end
  end

  vaf_clock_gate u_ahead_gate (
    .clk(clk),
    .enable(go),
    .test_enable(test_enable),
    .gated_clk(ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    ahead_slot <= slot;
  end

  // Hand the entry on
  assign take_count = go ? miss_count : 3'd0;

  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      raise_valid[k] = go && compare_look_valid[k] && !duplicate[k];
      raise_slot[k] = slot[k];
    end
  end

  assign entry_valid = go;

  always_comb begin
    entry = '0;
    for (int l = 0; l < LANES; l++) begin
      if (compare_lane_valid[l]) begin
        entry[l*31] = 1'b1;
        entry[l*31+1 +: 6] = slot[2*l];
        entry[l*31+7 +: 6] = compare_cross[l] ? slot[2*l+1] : 6'd0;
        entry[l*31+13] = compare_cross[l];
        entry[l*31+14 +: 7] = compare_offset[l];
        entry[l*31+21 +: 4] = compare_type[l];
        entry[l*31+25 +: 2] = compare_count[l];
        entry[l*31+27 +: 4] = compare_attr[l];
      end
    end
    entry[LANES*31] = compare_last;
  end

  // Check tag uniqueness
  for (genvar p = 0; p < 16; p++) begin : g_unique
    for (genvar q = p + 1; q < 16; q++) begin : g_pair
      assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(tag_valid[p] && tag_valid[q] && (tag_line[p] == tag_line[q])));
      assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(tag_valid[p] && tag_valid[q] && (tag_slot[p] == tag_slot[q])));
    end
  end

  // Invalidate only when empty
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !((inv_go || mbist_clear) && compare_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(clear_lines && (compare_valid || gen_valid)));

endmodule
