// Small block for the hand-off read-back tests: one gate and one flop
module handoff_case (clk, d, q);
  input clk;
  input [1:0] d;
  output q;
  wire both;
  AND2x2_ASAP7_75t_R u_and (.A(d[0]), .B(d[1]), .Y(both));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(both), .QN(q));
endmodule
