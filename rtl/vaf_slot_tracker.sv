// Slot tracker

module vaf_slot_tracker #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  output logic [2:0]              pool_count,
  output logic [LANES*2-1:0][5:0] pool_slot,
  input  logic [2:0]              take_count,
  input  logic [LANES*2-1:0]      leave_valid,
  input  logic [LANES*2-1:0][5:0] leave_slot,
  input  logic [LANES*2-1:0]      raise_valid,
  input  logic [LANES*2-1:0][5:0] raise_slot,
  input  logic [LANES*2-1:0]      fall_valid,
  input  logic [LANES*2-1:0][5:0] fall_slot,
  input  logic                    fill_check_valid,
  input  logic [5:0]              fill_check_slot,
  input  logic                    fill_check_beat,
  output logic                    fill_accept,
  output logic                    fill_error,
  output logic [63:0]             filled,
  input  logic                    inv_go,
  input  logic                    mbist_clear,
  output logic                    no_fill_awaited
);

  localparam int LOOKUPS = LANES * 2;

  logic [63:0]      awaiting;
  logic [63:0]      beat0;
  logic [63:0]      beat1;
  logic [63:0]      in_recent;
  logic [63:0][6:0] count;
  logic [63:0][6:0] count_up;
  logic [63:0][6:0] count_down;
  logic [63:0][6:0] count_if_hold;
  logic [63:0][6:0] count_if_fall;

  logic             clear_recent;
  logic             clear_all;
  logic [LOOKUPS-1:0]      booked_take;
  logic [LOOKUPS-1:0][5:0] booked_take_slot;
  logic [LOOKUPS-1:0]      booked_leave;
  logic [LOOKUPS-1:0][5:0] booked_leave_slot;
  logic [LOOKUPS-1:0]      booked_raise;
  logic [LOOKUPS-1:0][5:0] booked_raise_slot;
  logic [LOOKUPS-1:0]      booked_fall;
  logic [LOOKUPS-1:0][5:0] booked_fall_slot;
  logic [63:0]      take_mask;
  logic [63:0]      leave_mask;
  logic [63:0]      raise_mask;
  logic [63:0]      fall_mask;
  logic [63:0]      pool_mask;
  logic [63:0]      free_slot;
  logic [63:0]      candidate;
  logic [63:0]      reserved;
  logic [63:0]      append_mask;
  logic [63:0]      beat_mask;
  logic [63:0]      wanted;
  logic [63:0]      check_select;

  logic [7:0][7:0]  class_candidate;
  logic [7:0]       class_free;
  logic [7:0]       class_many;
  logic [7:0][7:0]  class_lowest;
  logic [7:0][7:0]  class_second;
  logic [7:0]       position_free;
  logic [7:0]       rotated_free;
  logic [2:0]       class_position;
  logic [2:0]       first_offset;
  logic [2:0]       second_offset;
  logic             first_found;
  logic             second_other;
  logic             second_found;
  logic [2:0]       first_class;
  logic [2:0]       second_class;
  logic [7:0]       first_row;
  logic [7:0]       second_row;
  logic [5:0]       first_slot;
  logic [5:0]       second_slot;
  logic [63:0]      first_onehot;
  logic [63:0]      second_onehot;
  logic [2:0]       remain_count;
  logic             append_first;
  logic             append_second;
  logic [2:0]       append_count;
  logic [LOOKUPS-1:0][5:0] pool_slot_next;
  logic [2:0]       pool_count_next;

  // Book the slot lists for the next edge
  // This keeps the allocate stage and the release off the count logic. Taken slots stay reserved and left slots
  // stay recent until the raise lands, so no slot named by an entry can look free meanwhile.
  always_ff @(posedge clk) begin
    if (rst) begin
      booked_take <= '0;
      booked_leave <= '0;
      booked_raise <= '0;
      booked_fall <= '0;
    end else begin
      for (int k = 0; k < LOOKUPS; k++) begin
        booked_take[k] <= k < int'(take_count);
      end
      booked_leave <= leave_valid;
      booked_raise <= raise_valid;
      booked_fall <= fall_valid;
    end
  end

  always_ff @(posedge clk) begin
    booked_take_slot <= pool_slot;
    booked_leave_slot <= leave_slot;
    booked_raise_slot <= raise_slot;
    booked_fall_slot <= fall_slot;
  end

  // Decode the slot lists
  always_comb begin
    take_mask = '0;
    leave_mask = '0;
    raise_mask = '0;
    fall_mask = '0;
    pool_mask = '0;
    for (int k = 0; k < LOOKUPS; k++) begin
      if (booked_take[k]) begin
        take_mask[booked_take_slot[k]] = 1'b1;
      end
      if (k < int'(pool_count)) begin
        pool_mask[pool_slot[k]] = 1'b1;
      end
      if (booked_leave[k]) begin
        leave_mask[booked_leave_slot[k]] = 1'b1;
      end
      if (booked_raise[k]) begin
        raise_mask[booked_raise_slot[k]] = 1'b1;
      end
      if (booked_fall[k]) begin
        fall_mask[booked_fall_slot[k]] = 1'b1;
      end
    end
  end

  // Check the registered beat
  // Each slot checks the beat against its own state, so the accept is one wide OR and feeds only the bank write
  // enable and the error flag.
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      check_select[s] = fill_check_valid && (fill_check_slot == 6'(s));
      wanted[s] = awaiting[s] && !(fill_check_beat ? beat1[s] : beat0[s]);
    end
  end

  assign beat_mask = check_select & wanted;
  assign fill_accept = |beat_mask;

  // Delay the clears
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_recent <= 1'b0;
      clear_all <= 1'b0;
    end else begin
      clear_recent <= inv_go;
      clear_all <= mbist_clear;
    end
  end

  // Track fills and recent lines
  always_ff @(posedge clk) begin
    if (rst || clear_all) begin
      awaiting <= '0;
      beat0 <= '0;
      beat1 <= '0;
      filled <= '0;
      in_recent <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        // Clear filled as the slot enters the pool, because the take lands an edge late
        if (append_mask[s]) begin
          filled[s] <= 1'b0;
        end
        if (take_mask[s]) begin
          awaiting[s] <= 1'b1;
          beat0[s] <= 1'b0;
          beat1[s] <= 1'b0;
        end else if (beat_mask[s]) begin
          awaiting[s] <= !(fill_check_beat ? beat0[s] : beat1[s]);
          beat0[s] <= beat0[s] || !fill_check_beat;
          beat1[s] <= beat1[s] || fill_check_beat;
          filled[s] <= fill_check_beat ? beat0[s] : beat1[s];
        end
        if (clear_recent) begin
          in_recent[s] <= 1'b0;
        end else if (take_mask[s]) begin
          in_recent[s] <= 1'b1;
        end else if (leave_mask[s]) begin
          in_recent[s] <= 1'b0;
        end
      end
    end
  end

  // Count queued reads
  always_ff @(posedge clk) begin
    if (rst || clear_all) begin
      count <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        count[s] <= fall_mask[s] ? count_if_fall[s] : count_if_hold[s];
      end
    end
  end

  // Form raised and lowered counts
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      for (int i = 0; i < 7; i++) begin
        count_up[s][i] = count[s][i] ^ (&(count[s] | ~7'((1 << i) - 1)));
        count_down[s][i] = count[s][i] ^ !(|(count[s] & 7'((1 << i) - 1)));
      end
      count_if_hold[s] = raise_mask[s] ? count_up[s] : count[s];
      count_if_fall[s] = raise_mask[s] ? count[s] : count_down[s];
    end
  end

  // Find free slots
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      free_slot[s] = !awaiting[s] && !in_recent[s] && (count[s] == 7'd0);
    end
  end

  assign candidate = free_slot & ~reserved;

  // Group candidates by class
  // Class c holds slots c, c+8, .. c+56. Row i of a class is slot 8i+c.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < 8; i++) begin
        class_candidate[c][i] = candidate[8*i+c];
      end
      class_free[c] = |class_candidate[c];
    end
  end

  // Find the two lowest rows of each class
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      class_lowest[c] = class_candidate[c] & ~(class_candidate[c] - 8'd1);
      class_second[c] = (class_candidate[c] & ~class_lowest[c]) & ~((class_candidate[c] & ~class_lowest[c]) - 8'd1);
      class_many[c] = |class_second[c];
    end
  end

  // Order the classes by pointer steps
  // Position j holds class 3j mod 8, so a pointer step of 3 classes is one position and the search is a plain
  // rotation. class_position is the pointer in this order.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      position_free[j] = class_free[(3*j) % 8];
    end
    for (int i = 0; i < 8; i++) begin
      rotated_free[i] = position_free[3'(class_position + 3'(i))];
    end
  end

  // Search from the pointer
  always_comb begin
    first_found = 1'b0;
    first_offset = '0;
    second_other = 1'b0;
    second_offset = '0;
    for (int i = 7; i >= 0; i--) begin
      if (rotated_free[i]) begin
        second_other = first_found;
        second_offset = first_offset;
        first_found = 1'b1;
        first_offset = 3'(i);
      end
    end
  end

  assign first_class = 3'(3) * (class_position + first_offset);
  assign second_class = second_other ? 3'(3) * (class_position + second_offset) : first_class;
  assign second_found = second_other || (first_found && class_many[first_class]);

  // Pick the lowest candidate of each chosen class
  // The second pick takes the next row of the same class only when no other class has a candidate.
  assign first_row = class_lowest[first_class];
  assign second_row = second_other ? class_lowest[second_class] : class_second[first_class];

  always_comb begin
    first_slot = {3'd0, first_class};
    second_slot = {3'd0, second_class};
    for (int i = 0; i < 8; i++) begin
      if (first_row[i]) begin
        first_slot[5:3] = 3'(i);
      end
      if (second_row[i]) begin
        second_slot[5:3] = 3'(i);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      first_onehot[s] = (first_class == 3'(s % 8)) && first_row[s / 8];
      second_onehot[s] = (second_class == 3'(s % 8)) && second_row[s / 8];
    end
  end

  // Mark pool members
  assign append_mask = (append_first ? first_onehot : 64'd0) | (append_second ? second_onehot : 64'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= (reserved & ~take_mask) | append_mask;
    end
  end

  // Refill the pool
  // Room for the two new slots is judged before this edge's take, which keeps the take off the search path.
  assign remain_count = pool_count - take_count;
  assign append_first = first_found && (pool_count < 3'(LOOKUPS));
  assign append_second = second_found && (pool_count + {2'b00, append_first} < 3'(LOOKUPS));

  always_comb begin
    pool_slot_next = pool_slot;
    append_count = remain_count;
    for (int k = 0; k < LOOKUPS; k++) begin
      for (int t = 1; k + t < LOOKUPS; t++) begin
        if (int'(take_count) == t) begin
          pool_slot_next[k] = pool_slot[k + t];
        end
      end
    end
    if (append_first) begin
      pool_slot_next[append_count[$clog2(LOOKUPS)-1:0]] = first_slot;
      append_count = append_count + 3'd1;
    end
    if (append_second) begin
      pool_slot_next[append_count[$clog2(LOOKUPS)-1:0]] = second_slot;
      append_count = append_count + 3'd1;
    end
    pool_count_next = append_count;
  end

  // Step the pointer past the last reserved class
  always_ff @(posedge clk) begin
    if (rst) begin
      class_position <= '0;
    end else if (append_second) begin
      class_position <= class_position + (second_other ? second_offset : first_offset) + 3'd1;
    end else if (append_first) begin
      class_position <= class_position + first_offset + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_count <= '0;
      pool_slot <= '0;
    end else begin
      pool_count <= pool_count_next;
      pool_slot <= pool_slot_next;
    end
  end

  // Report refused beats
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_error <= 1'b0;
    end else begin
      fill_error <= fill_check_valid && !fill_accept;
    end
  end

  assign no_fill_awaited = !(|awaiting);

  // Check counts and pool
  for (genvar s = 0; s < 64; s++) begin : g_count_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(raise_mask[s] && !fall_mask[s] && (count[s] == 7'h7f)));
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(fall_mask[s] && !raise_mask[s] && (count[s] == 7'h00)));
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    take_count <= pool_count);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    reserved == (pool_mask | take_mask));

endmodule
