// A clock gate whose test enable passes one inverter, so the gate is forced open outside scan only
module gate_case(clk, rst_n, scan_en, enable, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input enable;
  input d;
  output [1:0] q;
  wire gclk_group, scan_en_inverted;

  sg13g2_inv_1 scan_en_inv (.Y(scan_en_inverted), .A(scan_en));
  sg13g2_slgcp_1 \clockgate$_1  (.GATE(enable), .SCE(scan_en_inverted), .CLK(clk), .GCLK(gclk_group));
  sg13g2_dfrbpq_1 \q_reg[0]  (.Q(q[0]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[1]  (.Q(q[1]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
endmodule
