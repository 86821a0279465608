// Register copies, each driving its own group of loads
module edv_tile_replica #(
  parameter int WIDTH = 1,
  parameter int COPIES = 2
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic [COPIES-1:0][WIDTH-1:0] d,
  output logic [COPIES-1:0][WIDTH-1:0] q
);

  // The keep attribute stops yosys from merging copies that have the same
  // input.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset)
        q[copy] <= '0;
      else
        q[copy] <= d[copy];
    end
  end

endmodule
