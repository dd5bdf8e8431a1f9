// A register clocked through a NAND of the clock and an enable instead of a clock gate
module gate_case(clk, rst_n, scan_en, enable, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] enable;
  input d;
  output [2:0] q;
  wire gclk_group, clk_gated_n;

  sg13g2_slgcp_1 \clockgate$_1  (.GATE(enable[0]), .SCE(scan_en), .CLK(clk), .GCLK(gclk_group));
  sg13g2_dfrbpq_1 \q_reg[0]  (.Q(q[0]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[1]  (.Q(q[1]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));

  sg13g2_nand2_1 clk_nand (.Y(clk_gated_n), .A(clk), .B(enable[1]));
  sg13g2_dfrbpq_1 \q_reg[2]  (.Q(q[2]), .CLK(clk_gated_n), .D(d), .RESET_B(rst_n));
endmodule
