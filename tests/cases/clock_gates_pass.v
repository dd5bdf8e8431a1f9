// Two clock gates, a latch, an SRAM and a kept synchronizer, wired as the clock gate check wants
module gate_sync(clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire meta;
  sg13g2_dfrbpq_1 meta_reg (.Q(meta), .CLK(clk), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 q_reg (.Q(q), .CLK(clk), .D(meta), .RESET_B(rst_n));
endmodule

module gate_case(clk, pclk, rst_n, scan_en, enable, d, q, sync_q);
  input clk;
  input pclk;
  input rst_n;
  input scan_en;
  input [1:0] enable;
  input d;
  output [15:0] q;
  output sync_q;
  wire clk_root, clk_inverted, pclk_root;
  wire scan_en_buffered, scan_en_inverted, scan_en_restored;
  wire gclk_config, gclk_config_leaf, gclk_table, gclk_group;

  // Clock roots
  sg13g2_buf_4 clk_root_buf (.X(clk_root), .A(clk));
  sg13g2_inv_2 clk_root_inv (.Y(clk_inverted), .A(clk));
  sg13g2_buf_2 pclk_root_buf (.X(pclk_root), .A(pclk));

  // Test enables, one through a buffer and one through an inverter pair
  sg13g2_buf_2 scan_en_buf (.X(scan_en_buffered), .A(scan_en));
  sg13g2_inv_2 scan_en_inv0 (.Y(scan_en_inverted), .A(scan_en));
  sg13g2_inv_2 scan_en_inv1 (.Y(scan_en_restored), .A(scan_en_inverted));

  // RTL gate with two registers on GCLK and more behind buffers
  sg13g2_slgcp_1 \u_config.u_config_gate.u_cell  (.GATE(enable[0]), .SCE(scan_en_buffered), .CLK(clk_root), .GCLK(gclk_config));
  sg13g2_dfrbpq_1 \q_reg[0]  (.Q(q[0]), .CLK(gclk_config), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[1]  (.Q(q[1]), .CLK(gclk_config), .D(d), .RESET_B(rst_n));
  sg13g2_buf_4 gclk_config_buf (.X(gclk_config_leaf), .A(gclk_config));
  sg13g2_dfrbpq_1 \q_reg[2]  (.Q(q[2]), .CLK(gclk_config_leaf), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[3]  (.Q(q[3]), .CLK(gclk_config_leaf), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[4]  (.Q(q[4]), .CLK(gclk_config_leaf), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[5]  (.Q(q[5]), .CLK(gclk_config_leaf), .D(d), .RESET_B(rst_n));
  sg13g2_dlygate4sd1_1 gclk_table_delay (.X(gclk_table), .A(gclk_config_leaf));
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_table.u_macro  (.A_CLK(gclk_table), .A_MEN(enable[1]));

  // Inferred gate on the inverted clock, its GCLK at the fan-out limit
  sg13g2_slgcp_1 \clockgate$_1  (.GATE(enable[1]), .SCE(scan_en_restored), .CLK(clk_inverted), .GCLK(gclk_group));
  sg13g2_dfrbpq_1 \q_reg[6]  (.Q(q[6]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[7]  (.Q(q[7]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[8]  (.Q(q[8]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[9]  (.Q(q[9]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[10]  (.Q(q[10]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[11]  (.Q(q[11]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[12]  (.Q(q[12]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[13]  (.Q(q[13]), .CLK(gclk_group), .D(d), .RESET_B(rst_n));

  // Ungated registers
  sg13g2_dlhq_1 \q_latch[14]  (.Q(q[14]), .GATE(pclk_root), .D(d));
  sg13g2_dfrbpq_1 \q_reg[15]  (.Q(q[15]), .CLK(pclk), .D(d), .RESET_B(rst_n));
  gate_sync u_sync (.clk(clk_root), .rst_n(rst_n), .d(d), .q(sync_q));
endmodule
