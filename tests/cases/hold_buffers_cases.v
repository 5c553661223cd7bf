module good (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire n3;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(n1));
  BUFx2_ASAP7_75t_R hold1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R hold2 (.A(n2), .Y(n3));
  SDFHx1_ASAP7_75t_R capture (.CLK(clk), .D(d), .SE(1'b0), .SI(n3), .QN(q));
endmodule
