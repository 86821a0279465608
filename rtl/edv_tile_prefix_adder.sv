// Kogge-Stone carry network of a + b + carry_in over 64 bits
module edv_tile_prefix_adder (
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic        carry_in,
  output logic [63:0] carry,
  output logic        carry_out
);

  localparam int WIDTH = 64;
  localparam int LEVELS = 6;

  always_comb begin
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    logic [WIDTH-1:0] level_generate;
    logic [WIDTH-1:0] level_propagate;

    // The carry-in is folded into the generate of bit 0, so every carry is six
    // prefix levels deep after the first generate.
    group_generate = a & b;
    group_propagate = a | b;
    group_generate[0] = (a[0] & b[0]) | ((a[0] | b[0]) & carry_in);

    // prefix levels, span 1, 2, 4, 8, 16, 32
    for (int level = 0; level < LEVELS; level++) begin
      level_generate = group_generate;
      level_propagate = group_propagate;
      for (int bit_index = 1 << level; bit_index < WIDTH; bit_index++) begin
        level_generate[bit_index] = group_generate[bit_index]
          | (group_propagate[bit_index] & group_generate[bit_index - (1 << level)]);
        level_propagate[bit_index] = group_propagate[bit_index]
          & group_propagate[bit_index - (1 << level)];
      end
      group_generate = level_generate;
      group_propagate = level_propagate;
    end

    // The Myers step needs only the carries. A user wanting the sum forms
    // a ^ b ^ carry itself.
    carry = {group_generate[WIDTH-2:0], carry_in};
    carry_out = group_generate[WIDTH-1];
  end

endmodule
