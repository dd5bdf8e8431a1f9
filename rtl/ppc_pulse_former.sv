// The pulse former merges called frames, which arrive in descending frame order, into runs of one base
// and turns each run at least width_min frames wide into a record. The newest record waits in a pending
// register until the next one of the same chunk appears, because only then is it known whether it is the
// chunk's last. The two cycles after frame 0 close the open run and release the pending record with its
// end-of-chunk flag, or an end-of-chunk record of its own when the chunk had none.

module ppc_pulse_former (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic [7:0]   conf_min,
  input  logic [7:0]   width_min,

  input  logic         in_valid,
  input  logic [2:0]   in_state,
  input  logic [7:0]   in_confidence,
  input  logic [7:0]   in_frame,

  // Context of the backward, which holds the chunk of frame 255 when that frame arrives here
  input  logic [20:0]  chunk_well_in,
  input  logic [13:0]  chunk_start_in,

  output logic         push,
  output logic [69:0]  push_record,
  output logic         busy
);

  typedef struct packed {
    logic [1:0] base;
    logic [13:0] start;
    logic [7:0] width_minus_one;
    logic [7:0] minimum;
    logic [15:0] sum;
  } run_record_t;

  // Open run
  logic run_active;
  logic [1:0] run_base;
  logic [7:0] run_low;
  logic [8:0] run_width;
  logic [7:0] run_min;
  logic [15:0] run_sum;

  // Pending record and chunk end
  logic pending_valid;
  run_record_t pending;
  logic [20:0] chunk_well;
  logic [13:0] chunk_start;
  logic closing;
  logic finishing;

  // Frame classification
  logic frame_step;
  logic pulse;
  logic [1:0] base;
  logic run_breaks;
  logic run_extends;

  assign frame_step = advance && in_valid;
  assign pulse = (in_state != 3'd0) && (in_confidence >= conf_min);
  assign base = 2'(in_state - 3'd1);
  assign run_breaks = run_active && (!pulse || base != run_base);
  assign run_extends = run_active && pulse && base == run_base;

  // Closing a run gives a record if it is wide enough
  logic close_now;
  logic keep_run;
  run_record_t closed;

  assign close_now = (frame_step && run_breaks) || (advance && closing && run_active);
  assign keep_run = run_width >= {1'b0, width_min};
  assign closed = '{base: run_base, start: chunk_start + 14'(run_low), width_minus_one: 8'(run_width - 9'd1),
                    minimum: run_min, sum: run_sum};

  logic emit;

  assign emit = close_now && keep_run;

  // One push a cycle at most
  always_comb begin
    push = 1'b0;
    push_record = {1'b0, chunk_well, pending};
    if (advance && finishing) begin
      push = 1'b1;
      if (pending_valid)
        push_record = {1'b1, chunk_well, pending};
      else
        push_record = {1'b1, chunk_well, 2'd0, chunk_start, 8'd0, 8'd0, 16'd0};
    end else if (emit && pending_valid) begin
      push = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      run_active <= 1'b0;
      pending_valid <= 1'b0;
      closing <= 1'b0;
      finishing <= 1'b0;
    end else if (advance) begin
      if (in_valid)
        run_active <= pulse;
      else if (closing)
        run_active <= 1'b0;
      if (emit)
        pending_valid <= 1'b1;
      else if (finishing)
        pending_valid <= 1'b0;
      closing <= in_valid && (in_frame == 8'd0);
      finishing <= closing;
    end

  always_ff @(posedge clk)
    if (advance) begin
      if (emit)
        pending <= closed;
      if (in_valid && in_frame == 8'd255) begin
        chunk_well <= chunk_well_in;
        chunk_start <= chunk_start_in;
      end
    end

  // Run update
  always_ff @(posedge clk)
    if (frame_step && pulse) begin
      run_low <= in_frame;
      if (run_extends) begin
        run_width <= run_width + 9'd1;
        run_min <= (in_confidence < run_min) ? in_confidence : run_min;
        run_sum <= run_sum + 16'(in_confidence);
      end else begin
        run_base <= base;
        run_width <= 9'd1;
        run_min <= in_confidence;
        run_sum <= 16'(in_confidence);
      end
    end

  assign busy = run_active || pending_valid || closing || finishing;

endmodule
