// Line buffer banks

module vaf_line_buffer (
  input  logic             clk,
  input  logic             bank_write_enable,
  input  logic [6:0]       bank_write_row,
  input  logic [7:0][63:0] bank_write_data,
  input  logic [7:0]       bank_read_enable,
  input  logic [7:0][6:0]  bank_read_row,
  output logic [7:0][63:0] bank_rdata,
  input  logic             mbist_select,
  input  logic             mbist_read_enable,
  input  logic [6:0]       mbist_read_row,
  input  logic             mbist_write_enable,
  input  logic [6:0]       mbist_write_row,
  input  logic [63:0]      mbist_write_data
);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [63:0] read_data;

    vaf_sram_128x64 u_bank (
      .clk(clk),
      .read_enable(bank_read_enable[b]),
      .read_row(bank_read_row[b]),
      .read_data(read_data),
      .write_enable(bank_write_enable),
      .write_row(bank_write_row),
      .write_data(bank_write_data[b]),
      .mbist_select(mbist_select),
      .mbist_read_enable(mbist_read_enable),
      .mbist_read_row(mbist_read_row),
      .mbist_write_enable(mbist_write_enable),
      .mbist_write_row(mbist_write_row),
      .mbist_write_data(mbist_write_data)
    );

    assign bank_rdata[b] = read_data;

    // Check read and write rows
    // Unknown enables before reset are passed over, as in the other units.
    assert property (@(posedge clk)
      !((mbist_select === 1'b0) && (bank_read_enable[b] === 1'b1) && (bank_write_enable === 1'b1)
        && (bank_read_row[b] === bank_write_row)));
  end

endmodule
