// Simulation models of the ASAP7 kit cells used by the RTL, for our own simulations only.

module ICGx1_ASAP7_75t_L (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module DFFASRHQNx1_ASAP7_75t_L (
  input      D,
  input      CLK,
  input      SETN,
  input      RESETN,
  output reg QN
);

  // set wins when both are low, as in the liberty model
  always @(posedge CLK or negedge SETN or negedge RESETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;

endmodule
