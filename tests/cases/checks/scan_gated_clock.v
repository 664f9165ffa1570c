// chain 1 is clocked through a gate whose test enable is tied low, so it cannot shift
module scan_case (clk, scan_en, scan_mode, scan_in, scan_out);
 input clk;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire low;
 wire gated_clk;
 wire q0, q1, q2, q3, q4, q5;
 TIELOx1_ASAP7_75t_R tie (.L(low));
 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(low), .SE(low), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q0), .QN(q1));
 SDFHx1_ASAP7_75t_SL f2 (.CLK(clk), .D(low), .SE(scan_en), .SI(q1), .QN(q2));
 BUFx2_ASAP7_75t_R out0 (.A(q2), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R f3 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
 INVx1_ASAP7_75t_R flip (.A(q3), .Y(q4));
 SDFHx2_ASAP7_75t_L f4 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(q4), .QN(q5));
 BUFx2_ASAP7_75t_R out1 (.A(q5), .Y(scan_out[1]));
endmodule
