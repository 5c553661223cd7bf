module dangling (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(n1));
  BUFx2_ASAP7_75t_R hold1 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(n1), .QN(q));
endmodule
