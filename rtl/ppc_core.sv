// Calling core of a partition: sequencer, log-sum-exp array, SRAM registers, posterior and record path

module ppc_core (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [299:0] trans,
  input  logic [59:0]  init,
  input  logic [7:0]   conf_min,
  input  logic [7:0]   width_min,

  input  logic         emi_valid,
  output logic         emi_ready,
  input  logic [59:0]  emi_ll,
  input  logic [7:0]   emi_frame,
  input  logic [20:0]  emi_well,
  input  logic [13:0]  emi_start,

  output logic         bank0_en,
  output logic         bank1_en,
  output logic         bank_we,
  output logic [7:0]   bank_addr,
  output logic [63:0]  bank_wdata,
  input  logic [63:0]  bank0_rdata,
  input  logic [63:0]  bank1_rdata,
  output logic         checkpoint_en,
  output logic         checkpoint_we,
  output logic [5:0]   checkpoint_addr,
  output logic [63:0]  checkpoint_wdata,
  input  logic [63:0]  checkpoint_rdata,

  input  logic         pls_credit,
  output logic         pls_valid,
  output logic [63:0]  pls_data,
  output logic         evt_record,
  output logic         evt_chunk,
  output logic         idle
);

  logic advance;
  logic advance_next;
  logic [1:0] phase;
  logic [59:0] frame_ll;
  logic load_init;
  logic load_checkpoint;
  logic load_zero;
  logic [59:0] result;
  logic [59:0] vector;
  logic [59:0] read_ll;
  logic [59:0] checkpoint_read;
  logic [59:0] checkpoint;
  logic room_next;
  logic posterior_busy;
  logic sequencer_idle;

  logic emission_write_req;
  logic emission_write_bank;
  logic [7:0] emission_write_addr;
  logic recompute_emission_read_req;
  logic recompute_emission_read_bank;
  logic [7:0] recompute_emission_read_addr;
  logic backward_emission_read_req;
  logic backward_emission_read_bank;
  logic [7:0] backward_emission_read_addr;
  logic forward_checkpoint_write_req;
  logic recompute_checkpoint_write_req;
  logic recompute_checkpoint_read_req;
  logic backward_checkpoint_read_req;
  logic [5:0] forward_checkpoint_addr;
  logic [5:0] recompute_checkpoint_write_addr;
  logic [5:0] recompute_checkpoint_read_addr;
  logic [5:0] backward_checkpoint_addr;
  logic checkpoint_take;

  logic posterior_capture;
  logic posterior_pair;
  logic [7:0] posterior_frame;
  logic [20:0] backward_well;
  logic [13:0] backward_start;

  ppc_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .emi_valid         (emi_valid),
    .emi_ready         (emi_ready),
    .emi_ll            (emi_ll),
    .emi_frame         (emi_frame),
    .emi_well          (emi_well),
    .emi_start         (emi_start),
    .room_next         (room_next),
    .posterior_busy    (posterior_busy),
    .advance           (advance),
    .advance_next      (advance_next),
    .phase             (phase),
    .frame_ll          (frame_ll),
    .load_init         (load_init),
    .load_checkpoint   (load_checkpoint),
    .load_zero         (load_zero),
    .emission_write_req      (emission_write_req),
    .emission_write_bank     (emission_write_bank),
    .emission_write_addr     (emission_write_addr),
    .recompute_emission_read_req   (recompute_emission_read_req),
    .recompute_emission_read_bank  (recompute_emission_read_bank),
    .recompute_emission_read_addr  (recompute_emission_read_addr),
    .backward_emission_read_req   (backward_emission_read_req),
    .backward_emission_read_bank  (backward_emission_read_bank),
    .backward_emission_read_addr  (backward_emission_read_addr),
    .forward_checkpoint_write_req  (forward_checkpoint_write_req),
    .recompute_checkpoint_write_req  (recompute_checkpoint_write_req),
    .recompute_checkpoint_read_req   (recompute_checkpoint_read_req),
    .backward_checkpoint_read_req   (backward_checkpoint_read_req),
    .forward_checkpoint_addr       (forward_checkpoint_addr),
    .recompute_checkpoint_write_addr (recompute_checkpoint_write_addr),
    .recompute_checkpoint_read_addr  (recompute_checkpoint_read_addr),
    .backward_checkpoint_addr       (backward_checkpoint_addr),
    .checkpoint_take   (checkpoint_take),
    .posterior_capture (posterior_capture),
    .posterior_pair    (posterior_pair),
    .posterior_frame   (posterior_frame),
    .backward_well     (backward_well),
    .backward_start    (backward_start),
    .idle              (sequencer_idle)
  );

  ppc_lse_array u_array (
    .clk         (clk),
    .advance     (advance),
    .phase       (phase),
    .trans       (trans),
    .init        (init),
    .frame_ll    (frame_ll),
    .read_ll     (read_ll),
    .checkpoint  (checkpoint),
    .load_init       (load_init),
    .load_checkpoint (load_checkpoint),
    .load_zero       (load_zero),
    .result      (result),
    .vector      (vector)
  );

  ppc_sram_if u_sram_if (
    .clk               (clk),
    .rst_n             (rst_n),
    .advance_next      (advance_next),
    .emission_write_req      (emission_write_req),
    .emission_write_bank     (emission_write_bank),
    .emission_write_addr     (emission_write_addr),
    .emission_write_data     (frame_ll),
    .recompute_emission_read_req   (recompute_emission_read_req),
    .recompute_emission_read_bank  (recompute_emission_read_bank),
    .recompute_emission_read_addr  (recompute_emission_read_addr),
    .backward_emission_read_req   (backward_emission_read_req),
    .backward_emission_read_bank  (backward_emission_read_bank),
    .backward_emission_read_addr  (backward_emission_read_addr),
    .forward_checkpoint_write_req  (forward_checkpoint_write_req),
    .recompute_checkpoint_write_req  (recompute_checkpoint_write_req),
    .recompute_checkpoint_read_req   (recompute_checkpoint_read_req),
    .backward_checkpoint_read_req   (backward_checkpoint_read_req),
    .forward_checkpoint_addr       (forward_checkpoint_addr),
    .recompute_checkpoint_write_addr (recompute_checkpoint_write_addr),
    .recompute_checkpoint_read_addr  (recompute_checkpoint_read_addr),
    .backward_checkpoint_addr       (backward_checkpoint_addr),
    .checkpoint_write_data     (result),
    .checkpoint_take   (checkpoint_take),
    .read_ll           (read_ll),
    .checkpoint_read           (checkpoint_read),
    .checkpoint        (checkpoint),
    .bank0_en            (bank0_en),
    .bank1_en            (bank1_en),
    .bank_we             (bank_we),
    .bank_addr           (bank_addr),
    .bank_wdata          (bank_wdata),
    .bank0_rdata         (bank0_rdata),
    .bank1_rdata         (bank1_rdata),
    .checkpoint_en             (checkpoint_en),
    .checkpoint_we             (checkpoint_we),
    .checkpoint_addr           (checkpoint_addr),
    .checkpoint_wdata          (checkpoint_wdata),
    .checkpoint_rdata          (checkpoint_rdata)
  );

  // Posterior and records
  logic called_valid;
  logic [2:0] called_state;
  logic [7:0] called_confidence;
  logic [7:0] called_frame;
  logic posterior_pipeline_busy;
  logic former_busy;
  logic queue_busy;
  logic push;
  logic [69:0] push_record;

  ppc_posterior u_posterior (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .capture        (posterior_capture),
    .pair           (posterior_pair),
    .vector         (vector),
    .alpha          (checkpoint_read),
    .frame          (posterior_frame),
    .out_valid      (called_valid),
    .out_state      (called_state),
    .out_confidence (called_confidence),
    .out_frame      (called_frame),
    .busy           (posterior_pipeline_busy)
  );

  ppc_pulse_former u_former (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .conf_min       (conf_min),
    .width_min      (width_min),
    .in_valid       (called_valid),
    .in_state       (called_state),
    .in_confidence  (called_confidence),
    .in_frame       (called_frame),
    .chunk_well_in  (backward_well),
    .chunk_start_in (backward_start),
    .push           (push),
    .push_record    (push_record),
    .busy           (former_busy)
  );

  ppc_record_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (push),
    .push_record (push_record),
    .credit      (pls_credit),
    .room_next   (room_next),
    .pls_valid   (pls_valid),
    .pls_data    (pls_data),
    .evt_record  (evt_record),
    .evt_chunk   (evt_chunk),
    .busy        (queue_busy)
  );

  assign posterior_busy = posterior_pipeline_busy || former_busy;
  assign idle = sequencer_idle && !posterior_busy && !queue_busy;

endmodule
