// A top whose clock root flops do not take D at scan_en 0: the divider's SE is
// scan_en inverted, and the reset synchronizer's comes through an AND gate with
// another input. check-scan-enable-reach must fail on it.
module d2d_top (clk, scan_en, scan_mode, d, q);
  input clk;
  input scan_en;
  input scan_mode;
  input d;
  output q;
  wire scan_en_n;
  wire scan_en_gated;
  wire divider_q;
  INVx1_ASAP7_75t_R u_inverter (.A(scan_en), .Y(scan_en_n));
  AND2x2_ASAP7_75t_R u_and (.A(scan_en), .B(scan_mode), .Y(scan_en_gated));
  SDFHx1_ASAP7_75t_R \u_clock_root.divider$_DFF_P_  (.CLK(clk), .QN(divider_q), .D(d), .SE(scan_en_n), .SI(d));
  SDFHx1_ASAP7_75t_R \u_clock_root.u_ctl_reset_sync.q$_DFF_P_  (.CLK(clk), .QN(q), .D(divider_q), .SE(scan_en_gated), .SI(divider_q));
endmodule
