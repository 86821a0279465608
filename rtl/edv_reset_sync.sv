// Reset synchronizer, asserted asynchronously and released on the second edge
module edv_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic sync_reset_n
);

  logic first_qn;

  // The first flop is cleared (QN high) and the second set (QN low) while
  // reset_n is low. After release a 1 ripples through, so sync_reset_n rises
  // on the second clock edge.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .D      (1'b1),
    .CLK    (clk),
    .SETN   (1'b1),
    .RESETN (reset_n),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .D      (first_qn),
    .CLK    (clk),
    .SETN   (reset_n),
    .RESETN (1'b1),
    .QN     (sync_reset_n)
  );

endmodule
