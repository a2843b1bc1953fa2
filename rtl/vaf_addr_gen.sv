// Attribute address generator

module vaf_addr_gen (
  input  logic        clk,
  input  logic        rst,
  input  logic        stage_hold,
  input  logic [31:0] index,
  input  logic        lane_valid,
  input  logic [47:0] base,
  input  logic [15:0] stride,
  input  logic [15:0] offset,
  input  logic [3:0]  lane_type,
  input  logic [3:0]  lane_attr,
  input  logic [1:0]  lane_count,
  output logic        gen_lane_valid,
  output logic [47:0] gen_addr,
  output logic [3:0]  gen_type,
  output logic [1:0]  gen_count,
  output logic [3:0]  gen_attr
);

  typedef logic [47:0] row_t;

  logic [18:0]      stride_padded;
  logic [8:0]       booth_one;
  logic [8:0]       booth_two;
  logic [8:0]       booth_negative;
  logic [8:0][32:0] booth_multiple;
  row_t             rows [11];
  row_t             level1 [6];
  row_t             level2 [4];
  row_t             level3 [4];
  row_t             level4 [3];
  row_t             level5 [2];

  logic             partial_valid;
  row_t             partial_sum;
  row_t             partial_carry;
  logic [3:0]       partial_type;
  logic [1:0]       partial_count;
  logic [3:0]       partial_attr;

  logic             address_valid;
  row_t             address;
  logic [3:0]       address_type;
  logic [1:0]       address_count;
  logic [3:0]       address_attr;

  logic             held_lane_valid;
  row_t             held_address;
  logic [3:0]       held_type;
  logic [1:0]       held_count;
  logic [3:0]       held_attr;

  function automatic row_t carry_save_sum(row_t a, row_t b, row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t carry_save_carry(row_t a, row_t b, row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Encode the stride in radix 4
  // Digit 8 sees only stride bit 15, so it is never negative and needs no sign bits.
  assign stride_padded = {2'b00, stride, 1'b0};

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      booth_one[i] = stride_padded[2*i+1] ^ stride_padded[2*i];
      booth_two[i] = (stride_padded[2*i +: 3] == 3'b100) | (stride_padded[2*i +: 3] == 3'b011);
      booth_negative[i] = stride_padded[2*i+2];
    end
  end

  // Select the multiples of the index
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      booth_multiple[i] = ({1'b0, index} & {33{booth_one[i]}})
                        | ({index, 1'b0} & {33{booth_two[i]}});
      booth_multiple[i] = booth_multiple[i] ^ {33{booth_negative[i]}};
    end
  end

  // Form the partial product rows
  // Each negative row is one's complement here and gets its +1 in the low bits of row 8. The
  // sign extension of all rows is folded into the constant bits above each row, the usual
  // {~s, s, s} on row 0 and {1, ~s} on the others, which is exact modulo 2^48.
  always_comb begin
    rows[0] = row_t'({~booth_negative[0], booth_negative[0], booth_negative[0], booth_multiple[0]});
    for (int i = 1; i < 9; i++) begin
      rows[i] = row_t'({1'b1, ~booth_negative[i], booth_multiple[i]}) << (2 * i);
    end
    for (int i = 0; i < 8; i++) begin
      rows[8][2*i] = booth_negative[i];
    end
    rows[9] = base;
    rows[10] = row_t'(offset);
  end

  // Compress the rows to carry-save form
  // Base and offset come straight from flip-flops, so they join after the Booth rows are halved.
  always_comb begin
    level1[0] = carry_save_sum(rows[0], rows[1], rows[2]);
    level1[1] = carry_save_carry(rows[0], rows[1], rows[2]);
    level1[2] = carry_save_sum(rows[3], rows[4], rows[5]);
    level1[3] = carry_save_carry(rows[3], rows[4], rows[5]);
    level1[4] = carry_save_sum(rows[6], rows[7], rows[8]);
    level1[5] = carry_save_carry(rows[6], rows[7], rows[8]);

    level2[0] = carry_save_sum(level1[0], level1[1], level1[2]);
    level2[1] = carry_save_carry(level1[0], level1[1], level1[2]);
    level2[2] = carry_save_sum(level1[3], level1[4], level1[5]);
    level2[3] = carry_save_carry(level1[3], level1[4], level1[5]);

    level3[0] = carry_save_sum(level2[0], level2[1], level2[2]);
    level3[1] = carry_save_carry(level2[0], level2[1], level2[2]);
    level3[2] = carry_save_sum(level2[3], rows[9], rows[10]);
    level3[3] = carry_save_carry(level2[3], rows[9], rows[10]);

    level4[0] = carry_save_sum(level3[0], level3[1], level3[2]);
    level4[1] = carry_save_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    level5[0] = carry_save_sum(level4[0], level4[1], level4[2]);
    level5[1] = carry_save_carry(level4[0], level4[1], level4[2]);
  end

  // Register the compress stage
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else if (!stage_hold) begin
      partial_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stage_hold) begin
      partial_sum <= level5[0];
      partial_carry <= level5[1];
      partial_type <= lane_type;
      partial_count <= lane_count;
      partial_attr <= lane_attr;
    end
  end

  // Add and register the address
  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
    end else if (!stage_hold) begin
      address_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stage_hold) begin
      address <= partial_sum + partial_carry;
      address_type <= partial_type;
      address_count <= partial_count;
      address_attr <= partial_attr;
    end
  end

  // Copy the address into the skid register
  always_ff @(posedge clk) begin
    if (rst) begin
      held_lane_valid <= 1'b0;
    end else if (!stage_hold) begin
      held_lane_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stage_hold) begin
      held_address <= address;
      held_type <= address_type;
      held_count <= address_count;
      held_attr <= address_attr;
    end
  end

  // Present the held or the new address
  assign gen_lane_valid = stage_hold ? held_lane_valid : address_valid;
  assign gen_addr = stage_hold ? held_address : address;
  assign gen_type = stage_hold ? held_type : address_type;
  assign gen_count = stage_hold ? held_count : address_count;
  assign gen_attr = stage_hold ? held_attr : address_attr;

endmodule
