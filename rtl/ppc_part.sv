// Pulse caller partition: port registers, reset synchronizer, front, configuration, core and SRAMs

module ppc_part #(
  parameter int EMIT_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // The scan chains are stitched into the netlist, so the RTL leaves scan_in open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  input  logic        chk_valid,
  input  logic        chk_last,
  input  logic [63:0] chk_data,
  output logic        chk_credit,
  output logic        chk_req,

  input  logic        cfg_wr,
  input  logic [5:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,

  output logic        evt_chunk,
  output logic        evt_record,
  output logic        evt_err_mark,
  output logic        evt_err_short,
  output logic        evt_err_long,
  output logic        evt_idle,

  output logic        pls_valid,
  output logic [63:0] pls_data,
  input  logic        pls_credit
);

  logic rst_sync_n;

  ppc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_en   (scan_en),
    .rst_n_out (rst_sync_n)
  );

  assign scan_out = 4'd0;

  // Input registers
  logic chk_valid_q;
  logic chk_last_q;
  logic [63:0] chk_data_q;
  logic cfg_wr_q;
  logic [5:0] cfg_addr_q;
  logic [15:0] cfg_wdata_q;
  logic pls_credit_q;

  always_ff @(posedge clk or negedge rst_sync_n)
    if (!rst_sync_n) begin
      chk_valid_q <= 1'b0;
      chk_last_q <= 1'b0;
      cfg_wr_q <= 1'b0;
      pls_credit_q <= 1'b0;
    end else begin
      chk_valid_q <= chk_valid;
      chk_last_q <= chk_last;
      cfg_wr_q <= cfg_wr;
      pls_credit_q <= pls_credit;
    end

  always_ff @(posedge clk) begin
    chk_data_q <= chk_data;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // Configuration
  logic [299:0] trans;
  logic [59:0] init;
  logic [7:0] conf_min;
  logic [7:0] width_min;
  logic enable;

  ppc_part_config u_config (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .cfg_wr    (cfg_wr_q),
    .cfg_addr  (cfg_addr_q),
    .cfg_wdata (cfg_wdata_q),
    .trans     (trans),
    .init      (init),
    .conf_min  (conf_min),
    .width_min (width_min),
    .enable    (enable)
  );

  // Front
  logic credit_pulse;
  logic request_pulse;
  logic err_mark;
  logic err_short;
  logic err_long;
  logic hdr_write;
  logic hdr_bank;
  logic [2:0] hdr_beat;
  logic [63:0] hdr_data;
  logic [1:0] bank_busy;
  logic frm_valid;
  logic frm_ready;
  logic [11:0] frm_x0;
  logic [11:0] frm_x1;
  logic [7:0] frm_index;
  logic frm_neutral;
  logic frm_bank;
  logic input_idle;
  logic front_idle;

  logic emi_valid;
  logic emi_ready;
  logic [59:0] emi_ll;
  logic [7:0] emi_frame;
  logic [20:0] emi_well;
  logic [13:0] emi_start;

  ppc_chunk_input u_chunk_input (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .enable        (enable),
    .chk_valid     (chk_valid_q),
    .chk_data      (chk_data_q),
    .chk_last      (chk_last_q),
    .chk_credit    (credit_pulse),
    .chk_req       (request_pulse),
    .hdr_write     (hdr_write),
    .hdr_bank      (hdr_bank),
    .hdr_beat      (hdr_beat),
    .hdr_data      (hdr_data),
    .bank_busy     (bank_busy),
    .frm_valid     (frm_valid),
    .frm_ready     (frm_ready),
    .frm_x0        (frm_x0),
    .frm_x1        (frm_x1),
    .frm_index     (frm_index),
    .frm_neutral   (frm_neutral),
    .frm_bank      (frm_bank),
    .input_idle    (input_idle),
    .evt_err_mark  (err_mark),
    .evt_err_short (err_short),
    .evt_err_long  (err_long)
  );

  ppc_emission #(
    .EMIT_LANES (EMIT_LANES)
  ) u_emission (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .hdr_write   (hdr_write),
    .hdr_bank    (hdr_bank),
    .hdr_beat    (hdr_beat),
    .hdr_data    (hdr_data),
    .bank_busy   (bank_busy),
    .frm_valid   (frm_valid),
    .frm_ready   (frm_ready),
    .frm_x0      (frm_x0),
    .frm_x1      (frm_x1),
    .frm_index   (frm_index),
    .frm_neutral (frm_neutral),
    .frm_bank    (frm_bank),
    .input_idle  (input_idle),
    .emi_valid   (emi_valid),
    .emi_ready   (emi_ready),
    .emi_ll      (emi_ll),
    .emi_frame   (emi_frame),
    .emi_well    (emi_well),
    .emi_start   (emi_start),
    .front_idle  (front_idle)
  );

  // Core and its SRAMs
  logic bank0_en;
  logic bank1_en;
  logic bank_we;
  logic [7:0] bank_addr;
  logic [63:0] bank_wdata;
  logic [63:0] bank0_rdata;
  logic [63:0] bank1_rdata;
  logic checkpoint_en;
  logic checkpoint_we;
  logic [5:0] checkpoint_addr;
  logic [63:0] checkpoint_wdata;
  logic [63:0] checkpoint_rdata;
  logic core_idle;

  ppc_core u_core (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .trans      (trans),
    .init       (init),
    .conf_min   (conf_min),
    .width_min  (width_min),
    .emi_valid  (emi_valid),
    .emi_ready  (emi_ready),
    .emi_ll     (emi_ll),
    .emi_frame  (emi_frame),
    .emi_well   (emi_well),
    .emi_start  (emi_start),
    .bank0_en     (bank0_en),
    .bank1_en     (bank1_en),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .bank0_rdata  (bank0_rdata),
    .bank1_rdata  (bank1_rdata),
    .checkpoint_en      (checkpoint_en),
    .checkpoint_we      (checkpoint_we),
    .checkpoint_addr    (checkpoint_addr),
    .checkpoint_wdata   (checkpoint_wdata),
    .checkpoint_rdata   (checkpoint_rdata),
    .pls_credit (pls_credit_q),
    .pls_valid  (pls_valid),
    .pls_data   (pls_data),
    .evt_record (evt_record),
    .evt_chunk  (evt_chunk),
    .idle       (core_idle)
  );

  ppc_sram_256x64 u_emission_bank0 (
    .clk   (clk),
    .en    (bank0_en),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank0_rdata)
  );

  ppc_sram_256x64 u_emission_bank1 (
    .clk   (clk),
    .en    (bank1_en),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank1_rdata)
  );

  ppc_sram_64x64 u_checkpoint_store (
    .clk   (clk),
    .en    (checkpoint_en),
    .we    (checkpoint_we),
    .addr  (checkpoint_addr),
    .wdata (checkpoint_wdata),
    .rdata (checkpoint_rdata)
  );

  // Output registers
  always_ff @(posedge clk or negedge rst_sync_n)
    if (!rst_sync_n) begin
      chk_credit <= 1'b0;
      chk_req <= 1'b0;
      evt_err_mark <= 1'b0;
      evt_err_short <= 1'b0;
      evt_err_long <= 1'b0;
      evt_idle <= 1'b0;
    end else begin
      chk_credit <= credit_pulse;
      chk_req <= request_pulse;
      evt_err_mark <= err_mark;
      evt_err_short <= err_short;
      evt_err_long <= err_long;
      evt_idle <= !enable && front_idle && core_idle;
    end

endmodule
