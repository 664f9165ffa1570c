// the second flop of chain 0 takes its scan input from a tie cell, so the chain stops after f0
module scan_case (clk, scan_en, scan_mode, scan_in, scan_out);
 input clk;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire low;
 wire q0, q1, q2, q3;
 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(low), .QN(q1));
 BUFx2_ASAP7_75t_R out0 (.A(q1), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
 SDFHx1_ASAP7_75t_R f3 (.CLK(clk), .D(low), .SE(scan_en), .SI(q2), .QN(q3));
 BUFx2_ASAP7_75t_R out1 (.A(q3), .Y(scan_out[1]));
endmodule
