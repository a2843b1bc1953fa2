// Attribute byte rotator

module vaf_rotator (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             rd_valid,
  input  logic             rd_final,
  input  logic             rd_last,
  input  logic             rd_lane_valid,
  input  logic [2:0]       rd_take,
  input  logic [2:0][2:0]  rd_bank,
  input  logic [2:0]       rd_byte,
  input  logic [3:0]       rd_type,
  input  logic [1:0]       rd_count,
  input  logic [3:0]       rd_attr,
  input  logic [7:0][63:0] bank_rdata,
  output logic             rot_valid,
  output logic             rot_last,
  output logic             rot_lane_valid,
  output logic [10:0]      rot_format,
  output logic [3:0]       rot_present,
  output logic [3:0]       rot_attr,
  output logic [127:0]     rot_bytes
);

  logic [2:0][63:0] bank_word;
  logic [2:0][63:0] held_word;
  logic [2:0][63:0] word;
  logic [2:0]       held_clk;
  logic [191:0]     window;
  logic [127:0]     shifted;
  logic             output_load;
  logic             output_clk;
  logic [10:0]      format;
  logic [3:0]       present;

  // Word capture
  for (genvar w = 0; w < 3; w++) begin : g_word

    // Select the bank that holds this word
    assign bank_word[w] = bank_rdata[rd_bank[w]];

    // Hold words read in earlier phases
    vaf_clock_gate u_held_gate (
      .clk(clk),
      .enable(rd_valid & rd_take[w]),
      .test_enable(test_enable),
      .gated_clk(held_clk[w])
    );

    always_ff @(posedge held_clk[w]) begin
      held_word[w] <= bank_word[w];
    end

    // Merge this phase with the held word
    assign word[w] = rd_take[w] ? bank_word[w] : held_word[w];

  end

  // Shift by the byte offset
  assign window = {word[2], word[1], word[0]};
  assign shifted = window[rd_byte * 8 +: 128];

  // Decode the type for the converter
  // Bit t of the format is type t, with the reserved types folded into FLOAT32 (type 9), so the converter's
  // first stage starts from decoded registers.
  always_comb begin
    format = '0;
    if (rd_type > 4'd10) begin
      format[9] = 1'b1;
    end else begin
      format[rd_type] = 1'b1;
    end
  end

  // Mark the components the attribute holds
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      present[c] = (rd_type == 4'd10) | (rd_count >= 2'(c));
    end
  end

  // Output register
  assign output_load = rd_valid & rd_final;

  vaf_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    rot_bytes <= shifted;
    rot_format <= format;
    rot_present <= present;
    rot_attr <= rd_attr;
    rot_lane_valid <= rd_lane_valid;
    rot_last <= rd_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rot_valid <= 1'b0;
    end else begin
      rot_valid <= output_load;
    end
  end

endmodule
