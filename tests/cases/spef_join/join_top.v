// ============================================================================
// join_top.v    Top of the SPEF join case, two partitions
// ============================================================================

module join_top (clk, in_data, out_data);
  input clk;
  input [1:0] in_data;
  output [1:0] out_data;

  wire clk_root;
  wire [1:0] link;
  wire [1:0] result;

  BUFx4_ASAP7_75t_R clk_sink (.A(clk), .Y(clk_root));
  join_part u_part0 (.clk(clk_root), .din(in_data), .dout(link));
  join_part u_part1 (.clk(clk_root), .din(link), .dout(result));
  DFFHQNx1_ASAP7_75t_R \out_q[0]_reg (.CLK(clk_root), .D(result[0]), .QN(out_data[0]));
  DFFHQNx1_ASAP7_75t_R \out_q[1]_reg (.CLK(clk_root), .D(result[1]), .QN(out_data[1]));
endmodule
