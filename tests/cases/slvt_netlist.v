module slvt_case (input a, input b, input clk, output q);
  wire n1;
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n1), .QN(q));
endmodule
