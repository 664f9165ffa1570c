// chain 0 forks after its first flop into f1 and scan_out[0], and chains 1 to 7 are not stitched
module d2d_engine (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;
 wire q0, q1;
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(q1), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 BUFx2_ASAP7_75t_R out0 (.A(q0), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
endmodule
