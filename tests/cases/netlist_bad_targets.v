// Netlist that breaks both netlist targets: SLVT over 35% and a withdrawn macro
module bad_targets (input clk, input a, output y);
  wire n1, n2;
  INVx1_ASAP7_75t_SL u_slvt0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_slvt1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_rvt0 (.A(n2), .Y(y));
  fakeregfile_128x64 u_store (.rclk(clk), .wclk(clk));
endmodule
