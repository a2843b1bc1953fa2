// Clock gate that passes the clock, for proofs of combinational claims

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  assign GCLK = CLK;

endmodule
