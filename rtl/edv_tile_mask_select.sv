// One 64-bit half of a match mask, picked by one-hot selects
module edv_tile_mask_select (
  input  logic [1:0][3:0][63:0] masks,
  input  logic [3:0][7:0]       select,
  output logic [63:0]           eq
);

  // Every 16-bit group has its own copy of the select, so that a select flop
  // drives only its own group. Bit 4 * set + base picks a mask, and no bit set
  // (base N) gives all zeros.
  always_comb begin
    eq = '0;
    for (int group = 0; group < 4; group++) begin
      for (int choice = 0; choice < 8; choice++) begin
        eq[16*group +: 16] = eq[16*group +: 16]
          | ({16{select[group][choice]}} & masks[choice / 4][choice % 4][16*group +: 16]);
      end
    end
  end

endmodule
