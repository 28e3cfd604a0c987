// ============================================================================
// join_part.v    Partition of the SPEF join case
// ============================================================================

module join_part (clk, din, dout);
  input clk;
  input [1:0] din;
  output [1:0] dout;

  wire clk_local;
  wire [1:0] q_n;

  BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clk_local));
  DFFHQNx1_ASAP7_75t_R \data_q[0]_reg (.CLK(clk_local), .D(din[0]), .QN(q_n[0]));
  DFFHQNx1_ASAP7_75t_R \data_q[1]_reg (.CLK(clk_local), .D(din[1]), .QN(q_n[1]));
  BUFx2_ASAP7_75t_R output0 (.A(q_n[0]), .Y(dout[0]));
  BUFx2_ASAP7_75t_R output1 (.A(q_n[1]), .Y(dout[1]));
endmodule
