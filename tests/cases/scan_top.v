// Hand-made stitched top for scripts/scan_shift.py: two scan_block instances, one clk chain, one fabric_clk chain and a clone
module scan_top (clk, fabric_clk, rst_n, scan_en, scan_in, scan_out, data_out);
  input clk;
  input fabric_clk;
  input rst_n;
  input scan_en;
  input [5:0] scan_in;
  output [5:0] scan_out;
  output data_out;
  wire reset_first;
  wire reset_n;
  wire block_data;
  wire [1:0] block_out;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q3_inverted;
  wire fabric_shadow_si;
  wire q3_clone;

  DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.u_first  (.CLK(clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN(reset_first));
  DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.u_second  (.CLK(clk), .D(reset_first), .RESETN(1'b1), .SETN(rst_n), .QN(reset_n));

  scan_block \gen_tile[0].u_tile  (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[1:0]), .scan_out(scan_out[1:0]),
    .data_in(reset_n), .data_out(block_data));
  scan_block \gen_tile[1].u_tile  (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[3], scan_in[2]}),
    .scan_out(block_out), .data_in(block_data), .data_out());
  assign scan_out[3:2] = block_out;

  SDFHx1_ASAP7_75t_L \own[0]$_DFF_P_  (.CLK(clk), .D(block_data), .SE(scan_en), .SI(scan_in[4]), .QN(q0));
  SDFHx1_ASAP7_75t_L \own[1]$_DFF_P_  (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_L \own[1]_scan_out  (.A(q1), .Y(scan_out[4]));

  SDFHx1_ASAP7_75t_L \fabric[0]$_DFF_P_  (.CLK(fabric_clk), .D(q1), .SE(scan_en), .SI(scan_in[5]), .QN(q2));
  SDFHx1_ASAP7_75t_L \fabric[1]$_DFF_P_  (.CLK(fabric_clk), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_L \fabric[1]$_DFF_P__shadow  (.A(q2), .Y(fabric_shadow_si));
  SDFHx1_ASAP7_75t_L \fabric[1]$_DFF_P__clone1  (.CLK(fabric_clk), .D(q2), .SE(scan_en), .SI(fabric_shadow_si), .QN(q3_clone));
  INVx2_ASAP7_75t_L \fabric[1]_scan_out  (.A(q3), .Y(q3_inverted));
  assign scan_out[5] = q3_inverted;
  assign data_out = q3;
endmodule
