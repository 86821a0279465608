// Two sets of the four 128-bit match masks (A, C, G, T) of the loaded segments
module edv_tile_mask_store (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   write,
  input  logic                   write_set,
  input  logic [1:0]             write_base,
  input  logic [127:0]           write_data,
  output logic [1:0][3:0][127:0] masks
);

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar base = 0; base < 4; base++) begin : g_base
      logic         mask_clk;
      logic         mask_write;
      logic [127:0] mask;

      // A mask word from the feeder overwrites one mask. Each mask has its own
      // clock gate because it is written only when a set is reloaded.
      assign mask_write = write && write_set == set && write_base == base;

      edv_clock_gate mask_gate (
        .clk         (clk),
        .enable      (mask_write | reset),
        .test_enable (test_enable),
        .gated_clk   (mask_clk)
      );

      always_ff @(posedge mask_clk) begin
        if (reset)
          mask <= '0;
        else
          mask <= write_data;
      end

      assign masks[set][base] = mask;
    end
  end

endmodule
