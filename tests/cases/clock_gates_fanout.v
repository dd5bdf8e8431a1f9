// A clock gate whose GCLK net has nine pins, one over the Liberty fan-out limit
module gate_case(clk, rst_n, scan_en, enable, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input enable;
  input d;
  output [8:0] q;
  wire gclk_group;

  sg13g2_slgcp_1 \clockgate$_1  (.GATE(enable), .SCE(scan_en), .CLK(clk), .GCLK(gclk_group));
  sg13g2_dfrbpq_1 \q_reg[0]  (.Q(q[0]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[1]  (.Q(q[1]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[2]  (.Q(q[2]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[3]  (.Q(q[3]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[4]  (.Q(q[4]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[5]  (.Q(q[5]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[6]  (.Q(q[6]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[7]  (.Q(q[7]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[8]  (.Q(q[8]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
endmodule
