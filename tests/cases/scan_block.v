// Hand-made stitched block for scripts/scan_shift.py: two chains, a clock gate, a buffer and an inverter on chain nets, two clones
module scan_block (clk, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire gated_clk;
  wire q0;
  wire q0_buffered;
  wire q1;
  wire q1_inverted;
  wire q2;
  wire q3;
  wire q4;
  wire sum;
  wire stage_a_shadow_si;
  wire q1_clone;
  wire stage_b_shadow_inverted;
  wire stage_b_shadow_si;
  wire q3_clone;

  ICGx1_ASAP7_75t_L \core_gate.gate  (.ENA(1'b0), .SE(scan_en), .CLK(clk), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_L \stage_a[0]$_DFF_P_  (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  BUFx2_ASAP7_75t_SL chain_buffer (.A(q0), .Y(q0_buffered));
  SDFHx2_ASAP7_75t_L \stage_a[1]$_DFF_P_  (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0_buffered), .QN(q1));
  INVx1_ASAP7_75t_L chain_inverter (.A(q1), .Y(q1_inverted));
  SDFHx1_ASAP7_75t_L \stage_a[2]$_DFF_P_  (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1_inverted), .QN(q2));
  BUFx2_ASAP7_75t_L \stage_a[2]_scan_out  (.A(q2), .Y(scan_out[0]));

  XOR2xp5_ASAP7_75t_L sum_gate (.A(q2), .B(q3), .Y(sum));
  SDFHx1_ASAP7_75t_L \stage_b[0]$_DFF_P_  (.CLK(gated_clk), .D(sum), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  SDFHx1_ASAP7_75t_SL \stage_b[1]$_DFF_P_  (.CLK(gated_clk), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
  assign scan_out[1] = q4;

  BUFx2_ASAP7_75t_L \stage_a[1]$_DFF_P__shadow  (.A(q0_buffered), .Y(stage_a_shadow_si));
  SDFHx1_ASAP7_75t_L \stage_a[1]$_DFF_P__clone1  (.CLK(clk), .D(q0), .SE(scan_en), .SI(stage_a_shadow_si), .QN(q1_clone));
  INVx1_ASAP7_75t_L \stage_b[0]$_DFF_P__shadow  (.A(scan_in[1]), .Y(stage_b_shadow_inverted));
  INVx1_ASAP7_75t_L \stage_b[0]$_DFF_P__shadow_inverter  (.A(stage_b_shadow_inverted), .Y(stage_b_shadow_si));
  SDFHx1_ASAP7_75t_L \stage_b[0]$_DFF_P__clone1  (.CLK(gated_clk), .D(sum), .SE(scan_en), .SI(stage_b_shadow_si), .QN(q3_clone));
  assign data_out = q4;
endmodule
