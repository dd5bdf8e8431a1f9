// A clock buffer that the kit does not have, ahead of a clock gate
module gate_case(clk, rst_n, scan_en, enable, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input enable;
  input d;
  output [1:0] q;
  wire clk_root, gclk_group;

  sg13g2_clkbuf_4 clk_root_buf (.X(clk_root), .A(clk));
  sg13g2_slgcp_1 \clockgate$_1  (.GATE(enable), .SCE(scan_en), .CLK(clk_root), .GCLK(gclk_group));
  sg13g2_dfrbpq_1 \q_reg[0]  (.Q(q[0]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[1]  (.Q(q[1]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
endmodule
