// Head release and bank schedule

module vaf_release #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          head_valid,
  input  logic [63:0]                   head_entry,
  output logic                          head_pop,
  input  logic                          next_valid,
  input  logic [63:0]                   next_entry,
  input  logic [63:0]                   filled,
  output logic [LANES*2-1:0]            fall_valid,
  output logic [LANES*2-1:0][5:0]       fall_slot,
  output logic [7:0]                    bank_read_enable,
  output logic [7:0][6:0]               bank_read_row,
  input  logic                          credit_return,
  output logic                          rd_valid,
  output logic                          rd_final,
  output logic                          rd_last,
  output logic [LANES-1:0]              rd_lane_valid,
  output logic [LANES-1:0][2:0]         rd_take,
  output logic [LANES-1:0][2:0][2:0]    rd_bank,
  output logic [LANES-1:0][2:0]         rd_byte,
  output logic [LANES-1:0][3:0]         rd_type,
  output logic [LANES-1:0][1:0]         rd_count,
  output logic [LANES-1:0][3:0]         rd_attr,
  output logic                          credits_full
);

  localparam int PIECES = LANES * 3;
  localparam logic [2:0] CREDITS = 3'd6;

  // Next head, as it waits in the prefetch row
  logic [LANES-1:0]              next_lane_valid;
  logic [LANES-1:0][5:0]         next_slot_a;
  logic [LANES-1:0][5:0]         next_slot_b;
  logic [LANES-1:0][6:0]         next_offset;
  logic [LANES-1:0][3:0]         next_type;
  logic [LANES-1:0][1:0]         next_count;
  logic [LANES-1:0][4:0]         next_size;
  logic [LANES-1:0][4:0]         next_end;
  logic [PIECES-1:0][4:0]        next_word;
  logic [PIECES-1:0][5:0]        next_piece_slot;
  logic [PIECES-1:0]             next_piece_valid;
  logic [PIECES-1:0][2:0]        next_piece_bank;
  logic [PIECES-1:0][6:0]        next_piece_row;
  logic [PIECES-1:0][PIECES-1:0] next_same_bank;
  logic [PIECES-1:0][PIECES-1:0] next_conflict;

  // Plan of the current head
  logic                          plan_load;
  logic [PIECES-1:0]             piece_valid;
  logic [PIECES-1:0][2:0]        piece_bank;
  logic [PIECES-1:0][6:0]        piece_row;
  logic [PIECES-1:0][PIECES-1:0] same_bank;
  logic [PIECES-1:0][PIECES-1:0] conflict;

  // Current head
  logic [LANES-1:0]              lane_valid;
  logic [LANES-1:0][5:0]         slot_a;
  logic [LANES-1:0][5:0]         slot_b;
  logic [LANES-1:0]              lane_cross;
  logic [LANES-1:0]              lane_filled;

  logic [PIECES-1:0]             done;
  logic [PIECES-1:0]             remaining;
  logic [PIECES-1:0]             first;
  logic [PIECES-1:0]             covered;
  logic                          last_phase;
  logic [7:0]                    bank_wanted;
  logic [7:0][6:0]               bank_row;

  logic [2:0]                    credits;
  logic                          all_filled;
  logic                          go;

  // Unpack the next head
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      next_lane_valid[l] = next_entry[l*31];
      next_slot_a[l] = next_entry[l*31+1 +: 6];
      next_slot_b[l] = next_entry[l*31+7 +: 6];
      next_offset[l] = next_entry[l*31+14 +: 7];
      next_type[l] = next_entry[l*31+21 +: 4];
      next_count[l] = next_entry[l*31+25 +: 2];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_size
    vaf_attr_size u_size (
      .attr_type(next_type[l]),
      .attr_count(next_count[l]),
      .size(next_size[l])
    );
  end

  // Map the next head's pieces
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      next_end[l] = {2'b00, next_offset[l][2:0]} + next_size[l] - 5'd1;
      for (int j = 0; j < 3; j++) begin
        next_word[l*3+j] = {1'b0, next_offset[l][6:3]} + 5'(j);
        next_piece_slot[l*3+j] = next_word[l*3+j][4] ? next_slot_b[l] : next_slot_a[l];
        next_piece_bank[l*3+j] = next_word[l*3+j][2:0] + next_piece_slot[l*3+j][2:0];
        next_piece_row[l*3+j] = {next_piece_slot[l*3+j], next_word[l*3+j][3]};
      end
      next_piece_valid[l*3] = next_lane_valid[l];
      next_piece_valid[l*3+1] = next_lane_valid[l] && (next_end[l][4] || next_end[l][3]);
      next_piece_valid[l*3+2] = next_lane_valid[l] && next_end[l][4];
    end
  end

  // Find shared banks and conflicts
  always_comb begin
    next_same_bank = '0;
    next_conflict = '0;
    for (int i = 0; i < PIECES; i++) begin
      for (int k = 0; k < i; k++) begin
        next_same_bank[i][k] = (next_piece_bank[i] == next_piece_bank[k]);
        next_conflict[i][k] = next_same_bank[i][k] && (next_piece_row[i] != next_piece_row[k]);
      end
    end
  end

  // Load the plan with the head
  assign plan_load = (head_pop || !head_valid) && next_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      piece_valid <= '0;
    end else if (plan_load) begin
      piece_valid <= next_piece_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_load) begin
      piece_bank <= next_piece_bank;
      piece_row <= next_piece_row;
      same_bank <= next_same_bank;
      conflict <= next_conflict;
    end
  end

  // Unpack the current head
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_valid[l] = head_entry[l*31];
      slot_a[l] = head_entry[l*31+1 +: 6];
      slot_b[l] = head_entry[l*31+7 +: 6];
      lane_cross[l] = head_entry[l*31+13];
    end
  end

  // Serve one row per bank
  assign remaining = piece_valid & ~done;

  always_comb begin
    for (int i = 0; i < PIECES; i++) begin
      first[i] = remaining[i];
      for (int k = 0; k < i; k++) begin
        if (remaining[k] && same_bank[i][k]) begin
          first[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PIECES; i++) begin
      covered[i] = first[i];
      for (int k = 0; k < i; k++) begin
        if (remaining[i] && first[k] && same_bank[i][k] && !conflict[i][k]) begin
          covered[i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    last_phase = 1'b1;
    for (int i = 0; i < PIECES; i++) begin
      for (int k = 0; k < i; k++) begin
        if (remaining[i] && remaining[k] && conflict[i][k]) begin
          last_phase = 1'b0;
        end
      end
    end
  end

  always_comb begin
    bank_wanted = '0;
    bank_row = '0;
    for (int i = 0; i < PIECES; i++) begin
      for (int b = 0; b < 8; b++) begin
        if (first[i] && (piece_bank[i] == 3'(b))) begin
          bank_wanted[b] = 1'b1;
          bank_row[b] = bank_row[b] | piece_row[i];
        end
      end
    end
  end

  // Release on fills and a credit
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_filled[l] = !lane_valid[l] || (filled[slot_a[l]] && (!lane_cross[l] || filled[slot_b[l]]));
    end
  end

  assign all_filled = &lane_filled;
  assign go = head_valid && all_filled && (credits != 3'd0);
  assign head_pop = go && last_phase;

  assign bank_read_enable = go ? bank_wanted : 8'd0;
  assign bank_read_row = bank_row;

  // Lower the counts with the last phase
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      fall_valid[2*l] = head_pop && lane_valid[l];
      fall_slot[2*l] = slot_a[l];
      fall_valid[2*l+1] = head_pop && lane_valid[l] && lane_cross[l];
      fall_slot[2*l+1] = slot_b[l];
    end
  end

  // Remember the pieces already read
  always_ff @(posedge clk) begin
    if (rst || head_pop) begin
      done <= '0;
    end else if (go) begin
      done <= done | covered;
    end
  end

  // Count output credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDITS;
    end else begin
      credits <= credits + {2'b00, credit_return} - {2'b00, head_pop};
    end
  end

  assign credits_full = (credits == CREDITS);

  // Register the phase beside the bank outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      rd_final <= 1'b0;
      rd_last <= 1'b0;
      rd_lane_valid <= '0;
    end else begin
      rd_valid <= go;
      rd_final <= head_pop;
      rd_last <= head_valid && head_entry[LANES*31];
      rd_lane_valid <= head_valid ? lane_valid : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      rd_byte[l] <= head_entry[l*31+14 +: 3];
      rd_type[l] <= head_entry[l*31+21 +: 4];
      rd_count[l] <= head_entry[l*31+25 +: 2];
      rd_attr[l] <= head_entry[l*31+27 +: 4];
      for (int j = 0; j < 3; j++) begin
        rd_take[l][j] <= go && covered[l*3+j];
        rd_bank[l][j] <= piece_bank[l*3+j];
      end
    end
  end

  // Check credits
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(go && (credits == 3'd0)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(credit_return && !head_pop && (credits == CREDITS)));

endmodule
