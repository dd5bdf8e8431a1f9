// An inferred gate whose test enable is still tied low, as synthesis leaves it before the scan swap
module gate_case(clk, rst_n, scan_en, enable, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] enable;
  input d;
  output [3:0] q;
  wire gclk_config, gclk_group, low;

  sg13g2_slgcp_1 \u_config.u_config_gate.u_cell  (.GATE(enable[0]), .SCE(scan_en), .CLK(clk), .GCLK(gclk_config));
  sg13g2_dfrbpq_1 \q_reg[0]  (.Q(q[0]), .CLK(gclk_config), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[1]  (.Q(q[1]), .CLK(gclk_config), .D(d), .RESET_B(rst_n));

  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_slgcp_1 \clockgate$_1  (.GATE(enable[1]), .SCE(low), .CLK(clk), .GCLK(gclk_group));
  sg13g2_dfrbpq_1 \q_reg[2]  (.Q(q[2]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[3]  (.Q(q[3]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
endmodule
