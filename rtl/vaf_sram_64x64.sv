// 64x64 register file with MBIST access

module vaf_sram_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        mbist_select,
  input  logic        mbist_read_enable,
  input  logic [5:0]  mbist_read_row,
  input  logic        mbist_write_enable,
  input  logic [5:0]  mbist_write_row,
  input  logic [63:0] mbist_write_data
);

  logic        macro_read_enable;
  logic [5:0]  macro_read_row;
  logic        macro_write_enable;
  logic [5:0]  macro_write_row;
  logic [63:0] macro_write_data;

  // Select MBIST or function
  assign macro_read_enable = mbist_select ? mbist_read_enable : read_enable;
  assign macro_read_row = mbist_select ? mbist_read_row : read_row;
  assign macro_write_enable = mbist_select ? mbist_write_enable : write_enable;
  assign macro_write_row = mbist_select ? mbist_write_row : write_row;
  assign macro_write_data = mbist_select ? mbist_write_data : write_data;

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(macro_read_enable),
    .raddr_in(macro_read_row),
    .rdata_out(read_data),
    .wen_in(macro_write_enable),
    .waddr_in(macro_write_row),
    .wdata_in(macro_write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
