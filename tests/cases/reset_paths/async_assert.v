// A reset synchronizer whose flops clear at once when rst_n falls: the register behind it takes the
// reset's assertion through the clear arcs, which the reset path check must reject
module tiny_reset (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire one, stage1_n, stage1, stage2_n, core_rst_n, data, q_n;
  TIEHIx1_ASAP7_75t_R u_one (.H(one));
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (.CLK(clk), .D(one), .QN(stage1_n), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_R u_stage1_inv (.A(stage1_n), .Y(stage1));
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (.CLK(clk), .D(stage1), .QN(stage2_n), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_R u_stage2_inv (.A(stage2_n), .Y(core_rst_n));
  AND2x2_ASAP7_75t_R u_gate (.A(core_rst_n), .B(d), .Y(data));
  DFFHQNx1_ASAP7_75t_R u_register (.CLK(clk), .D(data), .QN(q_n));
  INVx1_ASAP7_75t_R u_out (.A(q_n), .Y(q));
endmodule
