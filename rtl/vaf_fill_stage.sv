// Fill return stage

module vaf_fill_stage (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_en,
  input  logic             test_enable,
  input  logic             fill_valid,
  input  logic [5:0]       fill_slot,
  input  logic             fill_beat,
  input  logic [511:0]     fill_data,
  output logic             fill_ready,
  output logic             fill_check_valid,
  output logic [5:0]       fill_check_slot,
  output logic             fill_check_beat,
  input  logic             fill_accept,
  output logic             bank_write_enable,
  output logic [6:0]       bank_write_row,
  output logic [7:0][63:0] bank_write_data
);

  logic             data_clk;
  logic [7:0][63:0] beat_word;

  // Accept beats out of reset
  assign fill_ready = port_en;

  // Register the beat at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_check_valid <= 1'b0;
    end else begin
      fill_check_valid <= fill_valid && port_en;
    end
  end

  always_ff @(posedge clk) begin
    fill_check_slot <= fill_slot;
    fill_check_beat <= fill_beat;
  end

  vaf_clock_gate u_data_gate (
    .clk(clk),
    .enable(fill_valid),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_word <= fill_data;
  end

  // Rotate and write all banks
  assign bank_write_enable = fill_accept;
  assign bank_write_row = {fill_check_slot, fill_check_beat};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write_data[b] = beat_word[3'(b) - fill_check_slot[2:0]];
    end
  end

endmodule
