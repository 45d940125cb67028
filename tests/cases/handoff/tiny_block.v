// Tiny hand-off block

module tiny_block (clk, a, y);
  input clk;
  input a;
  output y;

  DFFHQNx1_ASAP7_75t_R held (.CLK(clk), .D(a), .QN(y));
endmodule
