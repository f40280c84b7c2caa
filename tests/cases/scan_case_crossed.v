// Scan shift case: the chains leave on each other's scan output
module scan_case (clk, data_in, scan_en, scan_in, scan_out);
 input clk;
 input data_in;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q0_buffered;
 wire q2;
 wire q2_inverted;
 wire q3;

 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 BUFx2_ASAP7_75t_R hold0 (.A(q0), .Y(q0_buffered));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0_buffered), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
 INVx1_ASAP7_75t_SL inverter (.A(q2), .Y(q2_inverted));
 SDFHx1_ASAP7_75t_R f3 (.CLK(clk), .D(q2), .SE(scan_en), .SI(q2_inverted), .QN(q3));
 SDFHx1_ASAP7_75t_R f4 (.CLK(clk), .D(q3), .SE(scan_en), .SI(q3), .QN(scan_out[0]));
endmodule
