// One 64-bit half of a Myers column step. The low half takes carry_in, ph_in
// and mh_in as zero (free start at row 0). The high half takes the registered
// carry and bit 63 of Ph and Mh from the low half.
module edv_tile_column_half (
  input  logic [63:0] pv,
  input  logic [63:0] mv,
  input  logic [63:0] eq,
  input  logic        carry_in,
  input  logic        ph_in,
  input  logic        mh_in,
  output logic [63:0] pv_next,
  output logic [63:0] mv_next,
  output logic        carry_out,
  output logic        ph_top,
  output logic        mh_top
);

  logic [63:0] carry;
  logic [63:0] xh;
  logic [63:0] xv;
  logic [63:0] ph;
  logic [63:0] mh;
  logic [63:0] ph_shifted;
  logic [63:0] mh_shifted;

  edv_tile_prefix_adder adder (
    .a         (eq & pv),
    .b         (pv),
    .carry_in  (carry_in),
    .carry     (carry),
    .carry_out (carry_out)
  );

  // (((Eq & Pv) + Pv) ^ Pv) | Eq equals Eq | carry into each bit. We use that
  // form to leave out the sum XOR, and the carry network stays the only deep
  // path.
  assign xh = eq | carry;
  assign xv = eq | mv;
  assign ph = mv | ~(xh | pv);
  assign mh = pv & xh;

  assign ph_shifted = {ph[62:0], ph_in};
  assign mh_shifted = {mh[62:0], mh_in};
  assign pv_next = mh_shifted | ~(xv | ph_shifted);
  assign mv_next = ph_shifted & xv;

  assign ph_top = ph[63];
  assign mh_top = mh[63];

endmodule
