// A clock gate with its enable left open
module gate_case(clk, rst_n, scan_en, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input d;
  output [1:0] q;
  wire gclk_group;

  sg13g2_slgcp_1 \clockgate$_1  (.GATE(), .SCE(scan_en), .CLK(clk), .GCLK(gclk_group));
  sg13g2_dfrbpq_1 \q_reg[0]  (.Q(q[0]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[1]  (.Q(q[1]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
endmodule
