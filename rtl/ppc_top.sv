// The top routes chunks to the four partitions, returns their chunk requests on creq, merges their pulse
// records into one stream and holds the APB register file. Every partition input is driven by a top
// register and every partition output is captured by one, and every data port of the top is registered.
// The core (clk) and APB (pclk) resets each pass through one reset synchronizer here, and each partition
// synchronizes rst_n for itself.

module ppc_top (
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Chunk stream
  input  logic        chunk_tvalid,
  output logic        chunk_tready,
  input  logic [63:0] chunk_tdata,
  input  logic [1:0]  chunk_tdest,
  input  logic        chunk_tlast,

  // Chunk requests
  output logic        creq_valid,
  input  logic        creq_ready,
  output logic [1:0]  creq_dest,

  // Pulse stream
  output logic        pulse_tvalid,
  input  logic        pulse_tready,
  output logic [63:0] pulse_tdata,
  output logic [1:0]  pulse_tid,
  output logic        pulse_tlast,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Scan
  input  logic        scan_en,
  // The top's own chains on bits 4 and 5 start in the stitched netlist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  scan_out
);

  logic             core_rst_n;
  logic             apb_rst_n;
  logic [4:0][3:0]  chain;
  logic             request_sent;
  logic [1:0]       request_dest;
  logic [3:0]       beat_dropped;
  logic             req;
  logic             ack;
  logic [9:0]       hold_addr;
  logic             hold_write;
  logic [31:0]      hold_wdata;
  logic [31:0]      read_hold;
  logic             error_hold;

  // Partition ports
  logic [3:0]       chk_valid;
  logic [3:0]       chk_last;
  logic [3:0][63:0] chk_data;
  logic [3:0]       chk_credit;
  logic [3:0]       chk_req;
  logic [3:0]       cfg_wr;
  logic [3:0][5:0]  cfg_addr;
  logic [3:0][15:0] cfg_wdata;
  logic [3:0]       evt_chunk;
  logic [3:0]       evt_record;
  logic [3:0]       evt_err_mark;
  logic [3:0]       evt_err_short;
  logic [3:0]       evt_err_long;
  logic [3:0]       evt_idle;
  logic [3:0]       pls_valid;
  logic [3:0][63:0] pls_data;
  logic [3:0]       pls_credit;

  // Reset synchronizers
  ppc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_en   (scan_en),
    .rst_n_out (core_rst_n)
  );

  ppc_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_en   (scan_en),
    .rst_n_out (apb_rst_n)
  );

  // Chunks in
  ppc_chunk_router u_chunk_router (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .chunk_tvalid (chunk_tvalid),
    .chunk_tready (chunk_tready),
    .chunk_tdata  (chunk_tdata),
    .chunk_tdest  (chunk_tdest),
    .chunk_tlast  (chunk_tlast),
    .request_sent (request_sent),
    .request_dest (request_dest),
    .chk_valid    (chk_valid),
    .chk_last     (chk_last),
    .chk_data     (chk_data),
    .chk_credit   (chk_credit),
    .beat_dropped (beat_dropped)
  );

  ppc_chunk_requests u_chunk_requests (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .chk_req      (chk_req),
    .creq_valid   (creq_valid),
    .creq_ready   (creq_ready),
    .creq_dest    (creq_dest),
    .request_sent (request_sent),
    .request_dest (request_dest)
  );

  // Records out
  ppc_pulse_merge u_pulse_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .pls_valid    (pls_valid),
    .pls_data     (pls_data),
    .pls_credit   (pls_credit),
    .pulse_tvalid (pulse_tvalid),
    .pulse_tready (pulse_tready),
    .pulse_tdata  (pulse_tdata),
    .pulse_tid    (pulse_tid),
    .pulse_tlast  (pulse_tlast)
  );

  // Register file
  ppc_apb_regs u_apb_regs (
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .ack         (ack),
    .hold_addr   (hold_addr),
    .hold_write  (hold_write),
    .hold_wdata  (hold_wdata),
    .read_hold   (read_hold),
    .error_hold  (error_hold)
  );

  ppc_core_regs u_core_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .req           (req),
    .ack           (ack),
    .hold_addr     (hold_addr),
    .hold_write    (hold_write),
    .hold_wdata    (hold_wdata),
    .read_hold     (read_hold),
    .error_hold    (error_hold),
    .evt_chunk     (evt_chunk),
    .evt_record    (evt_record),
    .evt_err_mark  (evt_err_mark),
    .evt_err_short (evt_err_short),
    .evt_err_long  (evt_err_long),
    .evt_idle      (evt_idle),
    .beat_dropped  (beat_dropped),
    .cfg_wr        (cfg_wr),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata)
  );

  // Scan. Chains 0 to 3 run through the partitions in series. The top's own chains on bits 4 and 5 are
  // connected when the flops are stitched.
  assign chain[0] = scan_in[3:0];
  assign scan_out[3:0] = chain[4];
  assign scan_out[5:4] = 2'b00;

  // Partitions
  ppc_part u_part0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (chain[0]),
    .scan_out      (chain[1]),
    .chk_valid     (chk_valid[0]),
    .chk_last      (chk_last[0]),
    .chk_data      (chk_data[0]),
    .chk_credit    (chk_credit[0]),
    .chk_req       (chk_req[0]),
    .cfg_wr        (cfg_wr[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_wdata     (cfg_wdata[0]),
    .evt_chunk     (evt_chunk[0]),
    .evt_record    (evt_record[0]),
    .evt_err_mark  (evt_err_mark[0]),
    .evt_err_short (evt_err_short[0]),
    .evt_err_long  (evt_err_long[0]),
    .evt_idle      (evt_idle[0]),
    .pls_valid     (pls_valid[0]),
    .pls_data      (pls_data[0]),
    .pls_credit    (pls_credit[0])
  );

  ppc_part u_part1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (chain[1]),
    .scan_out      (chain[2]),
    .chk_valid     (chk_valid[1]),
    .chk_last      (chk_last[1]),
    .chk_data      (chk_data[1]),
    .chk_credit    (chk_credit[1]),
    .chk_req       (chk_req[1]),
    .cfg_wr        (cfg_wr[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_wdata     (cfg_wdata[1]),
    .evt_chunk     (evt_chunk[1]),
    .evt_record    (evt_record[1]),
    .evt_err_mark  (evt_err_mark[1]),
    .evt_err_short (evt_err_short[1]),
    .evt_err_long  (evt_err_long[1]),
    .evt_idle      (evt_idle[1]),
    .pls_valid     (pls_valid[1]),
    .pls_data      (pls_data[1]),
    .pls_credit    (pls_credit[1])
  );

  ppc_part u_part2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (chain[2]),
    .scan_out      (chain[3]),
    .chk_valid     (chk_valid[2]),
    .chk_last      (chk_last[2]),
    .chk_data      (chk_data[2]),
    .chk_credit    (chk_credit[2]),
    .chk_req       (chk_req[2]),
    .cfg_wr        (cfg_wr[2]),
    .cfg_addr      (cfg_addr[2]),
    .cfg_wdata     (cfg_wdata[2]),
    .evt_chunk     (evt_chunk[2]),
    .evt_record    (evt_record[2]),
    .evt_err_mark  (evt_err_mark[2]),
    .evt_err_short (evt_err_short[2]),
    .evt_err_long  (evt_err_long[2]),
    .evt_idle      (evt_idle[2]),
    .pls_valid     (pls_valid[2]),
    .pls_data      (pls_data[2]),
    .pls_credit    (pls_credit[2])
  );

  ppc_part u_part3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (chain[3]),
    .scan_out      (chain[4]),
    .chk_valid     (chk_valid[3]),
    .chk_last      (chk_last[3]),
    .chk_data      (chk_data[3]),
    .chk_credit    (chk_credit[3]),
    .chk_req       (chk_req[3]),
    .cfg_wr        (cfg_wr[3]),
    .cfg_addr      (cfg_addr[3]),
    .cfg_wdata     (cfg_wdata[3]),
    .evt_chunk     (evt_chunk[3]),
    .evt_record    (evt_record[3]),
    .evt_err_mark  (evt_err_mark[3]),
    .evt_err_short (evt_err_short[3]),
    .evt_err_long  (evt_err_long[3]),
    .evt_idle      (evt_idle[3]),
    .pls_valid     (pls_valid[3]),
    .pls_data      (pls_data[3]),
    .pls_credit    (pls_credit[3])
  );

endmodule
