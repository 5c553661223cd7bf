module scan_mixed_clocks (clk, aclk, scan_en, scan_in, scan_out);
 input clk;
 input aclk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire first_q;
 wire gated_clk;
 wire second_in;

 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R first (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first_q));
 SDFHx1_ASAP7_75t_R second (.CLK(aclk), .D(1'b0), .SE(scan_en), .SI(first_q), .QN(scan_out[0]));
 INVx1_ASAP7_75t_R invert (.A(scan_in[1]), .Y(second_in));
 SDFHx1_ASAP7_75t_R third (.CLK(aclk), .D(1'b0), .SE(scan_en), .SI(second_in), .QN(scan_out[1]));
endmodule
