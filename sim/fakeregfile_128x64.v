// Simulation model of fakeregfile_128x64

module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input  [6:0]      raddr_in,
  output reg [63:0] rdata_out,
  input             wen_in,
  input  [6:0]      waddr_in,
  input  [63:0]     wdata_in,
  input  [63:0]     wmask_in
);

  reg [63:0] memory [0:128-1];
  reg        stuck;

  // Plant a stuck bit for the MBIST fault run
  initial begin
    stuck = $test$plusargs("mbist_stuck");
  end

  // Write masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read, unknown on a same-row write
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (raddr_in == waddr_in)) begin
        rdata_out <= {64{1'bx}};
      end else if (stuck && (raddr_in == 3)) begin
        rdata_out <= memory[raddr_in] | 64'h20;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
