// Configuration registers of one partition, written over the cfg bus

module ppc_part_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_wr,
  input  logic [5:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic [299:0] trans,
  output logic [59:0]  init,
  output logic [7:0]   conf_min,
  output logic [7:0]   width_min,
  output logic         enable
);

  // These registers load only on a configuration write, so their clock runs only then. The write
  // strobe is already registered, which leaves the gate's enable most of a cycle. The gate also opens
  // in reset, because a simulation whose reset starts low sees no reset edge and clears these
  // registers only on a clock edge.
  logic config_clk;

  ppc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (cfg_wr || !rst_n),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  // Transition table at 5m+k
  for (genvar i = 0; i < 25; i++) begin : g_trans
    always_ff @(posedge config_clk or negedge rst_n)
      if (!rst_n)
        trans[12*i +: 12] <= 12'd0;
      else if (cfg_addr == 6'(i))
        trans[12*i +: 12] <= cfg_wdata[11:0];
  end

  // Initial vector at 25+k
  for (genvar k = 0; k < 5; k++) begin : g_init
    always_ff @(posedge config_clk or negedge rst_n)
      if (!rst_n)
        init[12*k +: 12] <= 12'd0;
      else if (cfg_addr == 6'(25 + k))
        init[12*k +: 12] <= cfg_wdata[11:0];
  end

  // Thresholds and control
  always_ff @(posedge config_clk or negedge rst_n)
    if (!rst_n) begin
      conf_min <= 8'd0;
      width_min <= 8'd0;
      enable <= 1'b0;
    end else begin
      if (cfg_addr == 6'd30) begin
        conf_min <= cfg_wdata[7:0];
        width_min <= cfg_wdata[15:8];
      end
      if (cfg_addr == 6'd31)
        enable <= cfg_wdata[0];
    end

endmodule
