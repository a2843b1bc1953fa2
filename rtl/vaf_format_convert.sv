// Attribute format converter

module vaf_format_convert (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         rot_valid,
  input  logic         rot_last,
  input  logic         rot_lane_valid,
  input  logic [10:0]  rot_format,
  input  logic [3:0]   rot_present,
  input  logic [3:0]   rot_attr,
  input  logic [127:0] rot_bytes,
  output logic         conv_valid,
  output logic         conv_last,
  output logic         conv_lane_valid,
  output logic [3:0]   conv_attr,
  output logic [127:0] conv_data
);

  // Attribute types, as bits of rot_format
  localparam int TYPE_UNORM8 = 0;
  localparam int TYPE_SNORM8 = 1;
  localparam int TYPE_UINT8 = 2;
  localparam int TYPE_SINT8 = 3;
  localparam int TYPE_UNORM16 = 4;
  localparam int TYPE_SNORM16 = 5;
  localparam int TYPE_UINT16 = 6;
  localparam int TYPE_SINT16 = 7;
  localparam int TYPE_FLOAT16 = 8;
  localparam int TYPE_FLOAT32 = 9;
  localparam int TYPE_UNORM10_10_10_2 = 10;

  // Second-stage forms, one-hot
  localparam int FORM_DIRECT = 0;
  localparam int FORM_INTEGER = 1;
  localparam int FORM_SUBNORMAL = 2;
  localparam int FORM_PERIOD8 = 3;
  localparam int FORM_PERIOD7 = 4;
  localparam int FORM_PERIOD16 = 5;
  localparam int FORM_PERIOD15 = 6;
  localparam int FORM_PERIOD10 = 7;
  localparam int FORM_PERIOD2 = 8;

  // FP32 constants
  localparam logic [31:0] FLOAT_ZERO = 32'h0000_0000;
  localparam logic [31:0] FLOAT_ONE = 32'h3F80_0000;

  // Count leading zeros of a nonzero value
  function automatic logic [3:0] leading_zeros(input logic [15:0] value);
    logic [3:0] count;
    count = 4'd15;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) begin
        count = 4'(15 - i);
      end
    end
    return count;
  endfunction

  // Expand a repeating significand
  // The quotient x / (2^n - 1) repeats the n-bit pattern of x without end, so after normalization the mantissa
  // and guard bit are copies of the top n bits. Its tail is never zero, so a set guard bit always rounds up.
  function automatic logic [23:0] repeated_significand(input logic [15:0] normalized, input int period);
    logic [23:0] bits;
    for (int j = 0; j < 24; j++) begin
      bits[23 - j] = normalized[15 - ((j + 1) % period)];
    end
    return bits;
  endfunction

  // First stage, per component
  logic [3:0][8:0]  first_form;
  logic [3:0][31:0] first_payload;

  for (genvar c = 0; c < 4; c++) begin : g_first

    logic [7:0]  byte_code;
    logic [15:0] half_code;
    logic [31:0] word_code;
    logic [9:0]  packed_code;
    logic [7:0]  byte_magnitude;
    logic [15:0] half_magnitude;
    logic        byte_signed;
    logic        half_signed;
    logic        negative;
    logic [15:0] value;
    logic        zero;
    logic        unit;
    logic        half_special;
    logic [31:0] half_word;
    logic [8:0]  form;
    logic [31:0] payload;

    // Pick the element of each width
    assign byte_code = rot_bytes[c * 8 +: 8];
    assign half_code = rot_bytes[c * 16 +: 16];
    assign word_code = rot_bytes[c * 32 +: 32];

    if (c == 3) begin : g_alpha
      assign packed_code = {8'd0, rot_bytes[31:30]};
    end else begin : g_color
      assign packed_code = rot_bytes[c * 10 +: 10];
    end

    // Negate signed elements straight from the bytes
    assign byte_signed = rot_format[TYPE_SNORM8] | rot_format[TYPE_SINT8];
    assign half_signed = rot_format[TYPE_SNORM16] | rot_format[TYPE_SINT16];
    assign byte_magnitude = byte_code[7] ? 8'(-byte_code) : byte_code;
    assign half_magnitude = half_code[15] ? 16'(-half_code) : half_code;
    assign negative = (byte_signed & byte_code[7]) | (half_signed & half_code[15]) | (rot_format[TYPE_FLOAT16] & half_code[15]);

    // Align the magnitude for its form
    // Normalized codes sit at the top of the 16 bits and integers at the bottom.
    always_comb begin
      value = 16'd0;
      value |= {16{rot_format[TYPE_UNORM8]}} & {byte_code, 8'd0};
      value |= {16{rot_format[TYPE_SNORM8]}} & {byte_magnitude[6:0], 9'd0};
      value |= {16{rot_format[TYPE_UINT8]}} & {8'd0, byte_code};
      value |= {16{rot_format[TYPE_SINT8]}} & {8'd0, byte_magnitude};
      value |= {16{rot_format[TYPE_UNORM16] | rot_format[TYPE_UINT16]}} & half_code;
      value |= {16{rot_format[TYPE_SNORM16]}} & {half_magnitude[14:0], 1'b0};
      value |= {16{rot_format[TYPE_SINT16]}} & half_magnitude;
      value |= {16{rot_format[TYPE_FLOAT16]}} & {6'd0, half_code[9:0]};
      if (c == 3) begin
        value |= {16{rot_format[TYPE_UNORM10_10_10_2]}} & {packed_code[1:0], 14'd0};
      end else begin
        value |= {16{rot_format[TYPE_UNORM10_10_10_2]}} & {packed_code, 6'd0};
      end
    end

    // Detect zero and full scale from the raw code
    always_comb begin
      zero = 1'b0;
      zero |= (rot_format[TYPE_UNORM8] | rot_format[TYPE_SNORM8] | rot_format[TYPE_UINT8] | rot_format[TYPE_SINT8])
              & (byte_code == 8'd0);
      zero |= (rot_format[TYPE_UNORM16] | rot_format[TYPE_SNORM16] | rot_format[TYPE_UINT16] | rot_format[TYPE_SINT16])
              & (half_code == 16'd0);
      zero |= rot_format[TYPE_UNORM10_10_10_2] & (packed_code == 10'd0);
      unit = 1'b0;
      unit |= rot_format[TYPE_UNORM8] & (byte_code == 8'hFF);
      unit |= rot_format[TYPE_SNORM8] & ((byte_code == 8'h7F) | (byte_code == 8'h81) | (byte_code == 8'h80));
      unit |= rot_format[TYPE_UNORM16] & (half_code == 16'hFFFF);
      unit |= rot_format[TYPE_SNORM16] & ((half_code == 16'h7FFF) | (half_code == 16'h8001) | (half_code == 16'h8000));
      if (c == 3) begin
        unit |= rot_format[TYPE_UNORM10_10_10_2] & (packed_code[1:0] == 2'b11);
      end else begin
        unit |= rot_format[TYPE_UNORM10_10_10_2] & (packed_code == 10'h3FF);
      end
    end

    // Widen zero, normal, infinite and NaN halves
    assign half_special = (half_code[14:10] != 5'd0) | (half_code[9:0] == 10'd0);

    always_comb begin
      if (half_code[14:10] == 5'd31) begin
        half_word = {half_code[15], 8'hFF, half_code[9:0], 13'd0};
      end else if (half_code[14:10] == 5'd0) begin
        half_word = {half_code[15], 31'd0};
      end else begin
        half_word = {half_code[15], 8'(half_code[14:10]) + 8'd112, half_code[9:0], 13'd0};
      end
    end

    // Choose a direct word or a second-stage form
    // An invalid lane becomes all zeros here, so the output stage needs no clearing on its late input.
    always_comb begin
      form = '0;
      payload = {negative, 11'd0, leading_zeros(value), value};
      if (!rot_lane_valid) begin
        form[FORM_DIRECT] = 1'b1;
        payload = FLOAT_ZERO;
      end else if (!rot_present[c]) begin
        form[FORM_DIRECT] = 1'b1;
        payload = (c == 3) ? FLOAT_ONE : FLOAT_ZERO;
      end else if (rot_format[TYPE_FLOAT32]) begin
        form[FORM_DIRECT] = 1'b1;
        payload = word_code;
      end else if (rot_format[TYPE_FLOAT16] & half_special) begin
        form[FORM_DIRECT] = 1'b1;
        payload = half_word;
      end else if (zero) begin
        form[FORM_DIRECT] = 1'b1;
        payload = FLOAT_ZERO;
      end else if (unit) begin
        form[FORM_DIRECT] = 1'b1;
        payload = {negative, FLOAT_ONE[30:0]};
      end else begin
        form[FORM_INTEGER] = rot_format[TYPE_UINT8] | rot_format[TYPE_SINT8] | rot_format[TYPE_UINT16]
                             | rot_format[TYPE_SINT16];
        form[FORM_SUBNORMAL] = rot_format[TYPE_FLOAT16];
        form[FORM_PERIOD8] = rot_format[TYPE_UNORM8];
        form[FORM_PERIOD7] = rot_format[TYPE_SNORM8];
        form[FORM_PERIOD16] = rot_format[TYPE_UNORM16];
        form[FORM_PERIOD15] = rot_format[TYPE_SNORM16];
        form[FORM_PERIOD10] = rot_format[TYPE_UNORM10_10_10_2] & (c != 3);
        form[FORM_PERIOD2] = rot_format[TYPE_UNORM10_10_10_2] & (c == 3);
      end
    end

    assign first_form[c] = form;
    assign first_payload[c] = payload;

  end

  // First-stage register
  logic             stage_clk;
  logic [3:0][8:0]  stage_form;
  logic [3:0][31:0] stage_payload;

  vaf_clock_gate u_stage_gate (
    .clk(clk),
    .enable(rot_valid),
    .test_enable(test_enable),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_form <= first_form;
    stage_payload <= first_payload;
    conv_lane_valid <= rot_lane_valid;
    conv_attr <= rot_lane_valid ? rot_attr : 4'd0;
    conv_last <= rot_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      conv_valid <= 1'b0;
    end else begin
      conv_valid <= rot_valid;
    end
  end

  // Second stage, per component
  for (genvar c = 0; c < 4; c++) begin : g_second

    logic [8:0]  form;
    logic        sign;
    logic [3:0]  shift;
    logic [15:0] normalized;
    logic [7:0]  exponent;
    logic [23:0] significand;
    logic [22:0] mantissa;

    assign form = stage_form[c];
    assign sign = stage_payload[c][31];
    assign shift = stage_payload[c][19:16];

    // Normalize the value
    assign normalized = stage_payload[c][15:0] << shift;

    // Set the exponent
    always_comb begin
      exponent = 8'd0;
      exponent |= {8{form[FORM_INTEGER]}} & (8'd142 - 8'(shift));
      exponent |= {8{form[FORM_SUBNORMAL]}} & (8'd118 - 8'(shift));
      exponent |= {8{|form[FORM_PERIOD2:FORM_PERIOD8]}} & (8'd126 - 8'(shift));
    end

    // Expand the mantissa and guard bit
    always_comb begin
      significand = 24'd0;
      significand |= {24{form[FORM_INTEGER] | form[FORM_SUBNORMAL]}} & {normalized[14:0], 9'd0};
      significand |= {24{form[FORM_PERIOD8]}} & repeated_significand(normalized, 8);
      significand |= {24{form[FORM_PERIOD7]}} & repeated_significand(normalized, 7);
      significand |= {24{form[FORM_PERIOD16]}} & repeated_significand(normalized, 16);
      significand |= {24{form[FORM_PERIOD15]}} & repeated_significand(normalized, 15);
      significand |= {24{form[FORM_PERIOD10]}} & repeated_significand(normalized, 10);
      significand |= {24{form[FORM_PERIOD2]}} & repeated_significand(normalized, 2);
    end

    // Round to nearest
    // The carry stays within the last 16 mantissa bits, because it would need more ones in a row than a
    // pattern of at most 16 bits that is not all ones can give.
    assign mantissa = {significand[23:17], significand[16:1] + 16'(significand[0])};

    assign conv_data[c * 32 +: 32] = form[FORM_DIRECT] ? stage_payload[c] : {sign, exponent, mantissa};

  end

endmodule
