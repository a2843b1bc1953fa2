// Reset controller

module vaf_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic port_en
);

  logic synced_n;
  logic delayed_n;

  // Synchronize assertion and release
  vaf_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst(1'b0),
    .d(rst_n),
    .q(synced_n)
  );

  // Close the ports one edge ahead of the logic reset
  always_ff @(posedge clk) begin
    delayed_n <= synced_n;
    rst <= !delayed_n;
    port_en <= synced_n && delayed_n && !rst;
  end

endmodule
