// The emission unit turns each frame's two samples into the five normalized log-likelihoods
// e_s = max(L_s - M, -2048). Its EMIT_LANES lanes each compute one state a cycle, so a frame passes
// through them in ceil(5 / EMIT_LANES) cycles while a running maximum gives M. The normalized frame then
// waits in a small output queue for the core. A frame is accepted only while every frame in flight has a
// place in that queue, so the pipeline never stalls.

module ppc_emission #(
  parameter int EMIT_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Header beats from the chunk input
  input  logic        hdr_write,
  input  logic        hdr_bank,
  input  logic [2:0]  hdr_beat,
  input  logic [63:0] hdr_data,
  output logic [1:0]  bank_busy,

  // Frames from the chunk input
  input  logic        frm_valid,
  output logic        frm_ready,
  input  logic [11:0] frm_x0,
  input  logic [11:0] frm_x1,
  input  logic [7:0]  frm_index,
  input  logic        frm_neutral,
  input  logic        frm_bank,
  input  logic        input_idle,

  // Frames to the core
  output logic        emi_valid,
  input  logic        emi_ready,
  output logic [59:0] emi_ll,
  output logic [7:0]  emi_frame,
  output logic [20:0] emi_well,
  output logic [13:0] emi_start,
  output logic        front_idle
);

  localparam int STATES = 5;
  localparam int SLOTS = (STATES + EMIT_LANES - 1) / EMIT_LANES;
  localparam int SLOT_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int LANE_STAGES = 4;
  // Frames accepted and not yet taken by the core. Four covers the latency from acceptance to the
  // output queue (eight cycles at two lanes), so the core can take a frame every three cycles.
  localparam int CAPACITY = 4;
  localparam int QUEUE_BITS = $clog2(CAPACITY);

  // Parameter banks. The next chunk's header loads into one while the last frames of this chunk
  // still read the other. A bank loads only on its own five header beats, so each has a gated clock.
  logic [11:0]        mu0    [2][STATES];
  logic [11:0]        mu1    [2][STATES];
  logic [7:0]         iv0    [2][STATES];
  logic [7:0]         iv1    [2][STATES];
  logic signed [11:0] k      [2][1:STATES-1];
  logic [20:0]        well   [2];
  logic [13:0]        start  [2];
  logic [1:0]         bank_clk;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [11:0]        bank_mu0   [STATES];
    logic [11:0]        bank_mu1   [STATES];
    logic [7:0]         bank_iv0   [STATES];
    logic [7:0]         bank_iv1   [STATES];
    logic signed [11:0] bank_k     [1:STATES-1];
    logic [20:0]        bank_well;
    logic [13:0]        bank_start;

    ppc_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (hdr_write && hdr_bank == 1'(b)),
      .test_enable (scan_en),
      .gclk        (bank_clk[b])
    );

    always_ff @(posedge bank_clk[b]) begin
      case (hdr_beat)
        3'd0: begin
          bank_well  <= hdr_data[36:16];
          bank_start <= hdr_data[13:0];
        end
        3'd1: bank_mu0[0] <= hdr_data[63:52];
        3'd2: bank_mu1[0] <= hdr_data[63:52];
        3'd3: bank_iv0[0] <= hdr_data[59:52];
        default: bank_iv1[0] <= hdr_data[59:52];
      endcase
      if (hdr_beat != 3'd0) begin
        bank_mu0[hdr_beat] <= hdr_data[11:0];
        bank_mu1[hdr_beat] <= hdr_data[23:12];
        bank_iv0[hdr_beat] <= hdr_data[31:24];
        bank_iv1[hdr_beat] <= hdr_data[39:32];
        bank_k[hdr_beat]   <= hdr_data[51:40];
      end
    end

    assign mu0[b]   = bank_mu0;
    assign mu1[b]   = bank_mu1;
    assign iv0[b]   = bank_iv0;
    assign iv1[b]   = bank_iv1;
    assign k[b]     = bank_k;
    assign well[b]  = bank_well;
    assign start[b] = bank_start;
  end

  // Issue register, holding a frame while its states pass through the lanes
  logic                 issue_valid;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [11:0]          issue_x0;
  logic [11:0]          issue_x1;
  logic [7:0]           issue_index;
  logic                 issue_neutral;
  logic                 issue_bank;
  logic [2:0]           in_flight;
  logic                 accept;
  logic                 issue_last;

  assign issue_last = issue_slot == SLOT_BITS'(SLOTS - 1);
  assign frm_ready = (!issue_valid || issue_last) && in_flight < 3'(CAPACITY);
  assign accept = frm_valid && frm_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_slot  <= '0;
    end else if (accept) begin
      issue_valid <= 1'b1;
      issue_slot  <= '0;
    end else if (issue_valid) begin
      issue_valid <= !issue_last;
      issue_slot  <= issue_slot + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      issue_x0      <= frm_x0;
      issue_x1      <= frm_x1;
      issue_index   <= frm_index;
      issue_neutral <= frm_neutral;
      issue_bank    <= frm_bank;
    end
  end

  // Control beside the lanes
  logic                 stage_valid   [LANE_STAGES];
  logic [SLOT_BITS-1:0] stage_slot    [LANE_STAGES];
  logic [7:0]           stage_index   [LANE_STAGES];
  logic                 stage_neutral [LANE_STAGES];
  logic                 stage_bank    [LANE_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LANE_STAGES; i++) begin
        stage_valid[i] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= issue_valid;
      for (int i = 1; i < LANE_STAGES; i++) begin
        stage_valid[i] <= stage_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[0]    <= issue_slot;
    stage_index[0]   <= issue_index;
    stage_neutral[0] <= issue_neutral;
    stage_bank[0]    <= issue_bank;
    for (int i = 1; i < LANE_STAGES; i++) begin
      stage_slot[i]    <= stage_slot[i-1];
      stage_index[i]   <= stage_index[i-1];
      stage_neutral[i] <= stage_neutral[i-1];
      stage_bank[i]    <= stage_bank[i-1];
    end
  end

  // Lanes. Lane l handles state slot * EMIT_LANES + l, and lanes past state 4 idle in the last slot.
  // The weights and K are read from the bank one and two cycles after the means, which is safe
  // because a bank is never rewritten while a frame of its chunk is in flight.
  logic signed [21:0] lane_level [EMIT_LANES];

  for (genvar lane = 0; lane < EMIT_LANES; lane++) begin : g_lane
    logic [11:0]        lane_mu0;
    logic [11:0]        lane_mu1;
    logic [7:0]         lane_iv0;
    logic [7:0]         lane_iv1;
    logic signed [11:0] lane_k;
    logic signed [11:0] first_k;

    // State 0 is the background, whose K is always 0
    if (lane == 0) begin : g_background
      assign first_k = '0;
    end else begin : g_dye
      assign first_k = k[stage_bank[1]][lane];
    end

    always_comb begin
      lane_mu0 = mu0[issue_bank][lane];
      lane_mu1 = mu1[issue_bank][lane];
      lane_iv0 = iv0[stage_bank[0]][lane];
      lane_iv1 = iv1[stage_bank[0]][lane];
      lane_k   = first_k;
      for (int s = lane + EMIT_LANES; s < STATES; s += EMIT_LANES) begin
        if (int'(issue_slot) * EMIT_LANES + lane == s) begin
          lane_mu0 = mu0[issue_bank][s];
          lane_mu1 = mu1[issue_bank][s];
        end
        if (int'(stage_slot[0]) * EMIT_LANES + lane == s) begin
          lane_iv0 = iv0[stage_bank[0]][s];
          lane_iv1 = iv1[stage_bank[0]][s];
        end
        if (int'(stage_slot[1]) * EMIT_LANES + lane == s) begin
          lane_k = k[stage_bank[1]][s];
        end
      end
    end

    ppc_emission_lane u_lane (
      .clk   (clk),
      .x0    (issue_x0),
      .x1    (issue_x1),
      .mu0   (lane_mu0),
      .mu1   (lane_mu1),
      .iv0   (lane_iv0),
      .iv1   (lane_iv1),
      .k     (lane_k),
      .level (lane_level[lane])
    );
  end

  // Collect the levels and their running maximum
  logic                 level_valid;
  logic [SLOT_BITS-1:0] level_slot;
  logic [7:0]           level_index;
  logic                 level_neutral;
  logic                 level_bank;
  logic signed [21:0]   collected [STATES];
  logic signed [21:0]   running_max;
  logic signed [21:0]   slot_max;
  logic                 collect_done;
  logic [7:0]           collect_index;
  logic                 collect_neutral;
  logic                 collect_bank;

  assign level_valid   = stage_valid[LANE_STAGES-1];
  assign level_slot    = stage_slot[LANE_STAGES-1];
  assign level_index   = stage_index[LANE_STAGES-1];
  assign level_neutral = stage_neutral[LANE_STAGES-1];
  assign level_bank    = stage_bank[LANE_STAGES-1];

  // Lanes without a state in this slot repeat lane 0, which keeps the maximum a balanced tree
  logic signed [21:0] candidate [EMIT_LANES+1];

  always_comb begin
    candidate[0] = (level_slot == '0) ? lane_level[0] : running_max;
    for (int lane = 0; lane < EMIT_LANES; lane++) begin
      if (int'(level_slot) * EMIT_LANES + lane < STATES) begin
        candidate[lane+1] = lane_level[lane];
      end else begin
        candidate[lane+1] = lane_level[0];
      end
    end
  end

  always_comb begin
    logic signed [21:0] reduce [EMIT_LANES+1];
    int count;
    reduce = candidate;
    count = EMIT_LANES + 1;
    while (count > 1) begin
      for (int i = 0; i < count / 2; i++) begin
        reduce[i] = (reduce[2*i+1] > reduce[2*i]) ? reduce[2*i+1] : reduce[2*i];
      end
      if (count % 2 == 1) begin
        reduce[count/2] = reduce[count-1];
      end
      count = (count + 1) / 2;
    end
    slot_max = reduce[0];
  end

  always_ff @(posedge clk) begin
    if (level_valid) begin
      running_max <= slot_max;
      for (int lane = 0; lane < EMIT_LANES; lane++) begin
        for (int s = lane; s < STATES; s += EMIT_LANES) begin
          if (int'(level_slot) * EMIT_LANES + lane == s) begin
            collected[s] <= lane_level[lane];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_done <= 1'b0;
    end else begin
      collect_done <= level_valid && level_slot == SLOT_BITS'(SLOTS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (level_valid && level_slot == SLOT_BITS'(SLOTS - 1)) begin
      collect_index   <= level_index;
      collect_neutral <= level_neutral;
      collect_bank    <= level_bank;
    end
  end

  // Normalize by the frame maximum
  logic [59:0] normalized;

  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      logic signed [22:0] offset;
      offset = 23'(collected[s]) - 23'(running_max);
      if (collect_neutral) begin
        normalized[12*s +: 12] = 12'd0;
      end else if (offset < -23'sd2048) begin
        normalized[12*s +: 12] = 12'h800;
      end else begin
        normalized[12*s +: 12] = offset[11:0];
      end
    end
  end

  // Output queue
  logic [59:0] queue_ll    [CAPACITY];
  logic [7:0]  queue_index [CAPACITY];
  logic        queue_bank  [CAPACITY];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [2:0]  queue_count;
  logic        take;

  assign take = emi_valid && emi_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + QUEUE_BITS'(collect_done);
      queue_read  <= queue_read + QUEUE_BITS'(take);
      queue_count <= queue_count + 3'(collect_done) - 3'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (collect_done) begin
      queue_ll[queue_write]    <= normalized;
      queue_index[queue_write] <= collect_index;
      queue_bank[queue_write]  <= collect_bank;
    end
  end

  assign emi_valid = queue_count != '0;
  assign emi_ll    = queue_ll[queue_read];
  assign emi_frame = queue_index[queue_read];
  assign emi_well  = well[queue_bank[queue_read]];
  assign emi_start = start[queue_bank[queue_read]];

  // Frames in flight per bank. A header must not overwrite a bank that a frame still reads.
  logic [2:0] bank_frames [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_frames[0] <= '0;
      bank_frames[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_frames[b] <= bank_frames[b]
                        + 3'(accept && frm_bank == 1'(b))
                        - 3'(take && queue_bank[queue_read] == 1'(b));
      end
    end
  end

  assign in_flight = bank_frames[0] + bank_frames[1];
  assign bank_busy[0] = bank_frames[0] != '0;
  assign bank_busy[1] = bank_frames[1] != '0;
  assign front_idle = input_idle && in_flight == '0;

  // Checks. A condition that is unknown before the first reset passes.
  assert property (@(posedge clk) (rst_n && (collect_done && queue_count == 3'(CAPACITY))) !== 1'b1)
    else $error("emission output queue overflow");

  assert property (@(posedge clk) (rst_n && (hdr_write && bank_busy[hdr_bank])) !== 1'b1)
    else $error("header write into bank %0d while its frames are in flight", hdr_bank);

endmodule
