// Registered reset distribution, one flop a stage
module edv_reset_pipe #(
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             reset_in,
  output logic [DEPTH-1:0] reset_stage
);

  always_ff @(posedge clk) begin
    reset_stage[0] <= reset_in;
    for (int k = 1; k < DEPTH; k++) begin
      reset_stage[k] <= reset_stage[k-1];
    end
  end

endmodule
