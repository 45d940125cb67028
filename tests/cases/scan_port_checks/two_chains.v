// Two one-flop scan chains, the second on the APB clock: with the second chain's ports given the core
// clock's budget, the clock crossing's hold false path takes their hold checks, which the scan port
// check must find
module tiny_scan (clk, pclk, scan_en, scan_in, scan_out);
  input clk;
  input pclk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire zero, q0_n, q1_n;
  TIELOx1_ASAP7_75t_R u_zero (.L(zero));
  SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(q0_n));
  INVx1_ASAP7_75t_R u_out0 (.A(q0_n), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R u_flop1 (.CLK(pclk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(q1_n));
  INVx1_ASAP7_75t_R u_out1 (.A(q1_n), .Y(scan_out[1]));
endmodule
