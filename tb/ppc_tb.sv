`timescale 1ns/1ps

// Self-checking top-level testbench of ppc_top

module ppc_tb;

  // Case buffers
  localparam int MAX_BEATS = 8192;
  localparam int MAX_CHUNKS = 64;
  localparam int MAX_RECORDS = 4096;
  localparam int QUEUE_SIZE = 2048;
  localparam int MAX_EOC = 256;

  // Chunk format
  localparam int HEADER_BEATS = 5;
  localparam int CHUNK_BEATS = 133;
  localparam int FRAMES_PER_CHUNK = 256;
  localparam logic [15:0] MARK = 16'hC3A5;

  // Chunk kinds, as the partition's framing recovery sees them
  localparam int KIND_GOOD = 0;
  localparam int KIND_UNMARKED = 1;
  localparam int KIND_HEADER_SHORT = 2;
  localparam int KIND_SHORT = 3;
  localparam int KIND_LONG = 4;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR = 12'h008;
  localparam logic [11:0] REG_THRESH = 12'h010;
  localparam logic [11:0] REG_TRANS = 12'h040;
  localparam logic [11:0] REG_INIT = 12'h0C0;
  localparam logic [11:0] REG_COUNTERS = 12'h100;
  localparam int COUNTER_CHUNKS = 0;
  localparam int COUNTER_RECORDS = 1;
  localparam int COUNTER_ERR_MARK = 2;
  localparam int COUNTER_ERR_SHORT = 3;
  localparam int COUNTER_ERR_LONG = 4;
  localparam int COUNTER_DROPPED = 5;

  // Timing
  localparam real PCLK_NS = 20.0;
  localparam real RESET_NS = 80.0;
  localparam int APB_TIMEOUT = 200;
  localparam int STALL_LIMIT = 8000;
  localparam int MAX_ERRORS = 10;
  localparam int KFRAME_LIMIT = 3000;
  localparam int MERGE_JITTER = 8;
  localparam int EOC_JITTER = 10;
  localparam int WORKLOAD_PASSES = 8;

  // Ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic chunk_tvalid = 1'b0;
  wire chunk_tready;
  logic [63:0] chunk_tdata = '0;
  logic [1:0] chunk_tdest = '0;
  logic chunk_tlast = 1'b0;
  wire creq_valid;
  logic creq_ready = 1'b0;
  wire [1:0] creq_dest;
  wire pulse_tvalid;
  logic pulse_tready = 1'b0;
  wire [63:0] pulse_tdata;
  wire [1:0] pulse_tid;
  wire pulse_tlast;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic [5:0] scan_in = '0;
  wire [5:0] scan_out;

  ppc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .chunk_tvalid(chunk_tvalid),
    .chunk_tready(chunk_tready),
    .chunk_tdata(chunk_tdata),
    .chunk_tdest(chunk_tdest),
    .chunk_tlast(chunk_tlast),
    .creq_valid(creq_valid),
    .creq_ready(creq_ready),
    .creq_dest(creq_dest),
    .pulse_tvalid(pulse_tvalid),
    .pulse_tready(pulse_tready),
    .pulse_tdata(pulse_tdata),
    .pulse_tid(pulse_tid),
    .pulse_tlast(pulse_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "";
  string case_name = "";
  int seed = 1;
  real period_ns = 8.62;
  real pclk_start_ns = 0.0;
  logic [31:0] random_state = 32'h1;
  int error_count = 0;
  longint cycle = 0;
  longint cycle_limit = 400000;

  // Case contents
  logic [63:0] beat_memory [4*MAX_BEATS];
  logic [3:0] last_memory [4*MAX_BEATS];
  logic [63:0] record_memory [4*MAX_RECORDS];
  logic [15:0] config_memory [31];
  logic [31:0] count_memory [12];
  int beat_count [4];
  int chunk_count [4];
  int record_count [4];
  int chunk_first [4][MAX_CHUNKS];
  int chunk_kind [4][MAX_CHUNKS];
  int chunk_record_first [4][MAX_CHUNKS];
  int chunk_record_count [4][MAX_CHUNKS];

  // Upstream and sink state
  logic stream_valid = 1'b0;
  logic [63:0] stream_data = '0;
  logic [1:0] stream_dest = '0;
  logic stream_last = 1'b0;
  logic creq_ready_next = 1'b0;
  logic pulse_tready_next = 1'b0;
  logic [3:0] enable_mask = 4'h0;
  bit garbage = 1'b0;
  bit random_timing = 1'b0;
  bit answer_all = 1'b0;
  bit hold [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit requests_held = 1'b0;
  int chunk_limit [4] = '{0, 0, 0, 0};
  int beat_spacing [4] = '{1, 1, 1, 1};
  int spacing_high [4] = '{0, 0, 0, 0};
  int header_spacing = 0;
  int delay_plan [MAX_CHUNKS];
  int planned_chunks = 0;
  int first_frame_delay [4] = '{0, 0, 0, 0};
  int beat_in_chunk [4] = '{0, 0, 0, 0};
  int requests [4] = '{0, 0, 0, 0};
  int started [4] = '{0, 0, 0, 0};
  bit in_chunk [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int beat_next [4] = '{0, 0, 0, 0};
  int gap_left [4] = '{0, 0, 0, 0};
  longint next_beat_cycle [4] = '{0, 0, 0, 0};
  longint creq_barred_from [4] = '{-1, -1, -1, -1};
  int round_robin = 0;
  int current_part = 0;
  bit current_stray = 1'b0;
  bit stray_pending = 1'b0;
  int stray_dest = 0;
  int tready_mode = 0;
  longint sink_stall_until = 0;
  int block_length = 0;
  int longest_block = 0;
  int tready_mode_left = 0;
  longint last_progress = 0;
  bit pulse_waiting = 1'b0;
  logic [66:0] pulse_waiting_beat = '0;
  bit creq_waiting = 1'b0;
  logic [1:0] creq_waiting_dest = '0;
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  bit core_quiet = 1'b0;
  bit apb_quiet = 1'b0;
  bit core_started = 1'b0;
  bit apb_started = 1'b0;
  bit clk_stopped = 1'b0;
  bit pclk_stopped = 1'b0;

  // Expected records and counts since the last core reset
  int expect_queue [4][QUEUE_SIZE];
  int expect_head [4] = '{0, 0, 0, 0};
  int expect_tail [4] = '{0, 0, 0, 0};
  int got_records [4] = '{0, 0, 0, 0};
  int got_chunks [4] = '{0, 0, 0, 0};
  int sent_kind [4][5];
  int stray_count [4] = '{0, 0, 0, 0};
  longint eoc_cycle [4][MAX_EOC];
  int full_width_records = 0;
  int checked_records = 0;
  int creq_log [8];
  int creq_logged = 0;

  // Random numbers

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Reporting

  task automatic finish_fail(input string text);
    $display("[%0t] %s", $time, text);
    $display("BENCH FAIL test=%s errors=%0d", test_name, error_count);
    $fatal(1, "bench failed");
  endtask

  task automatic report_error(input string text);
    error_count++;
    $display("[%0t] ERROR %s", $time, text);
    if (error_count >= MAX_ERRORS) begin
      finish_fail("too many errors");
    end
  endtask

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("eoc %0d well %06h base %0d part %0d start %0d width-1 %0d min %0d mean %0d",
                     record[63], record[62:42], record[41:40], record[39:38], record[37:24], record[23:16],
                     record[15:8], record[7:0]);
  endfunction

  // Case files

  task automatic load_case(input string name);
    string prefix;
    int position;
    int first_record;
    int kind;
    int chunks;

    case_name = name;
    prefix = {"tests/cases/", name};
    foreach (count_memory[i]) count_memory[i] = 32'hFFFF_FFFF;
    foreach (last_memory[i]) last_memory[i] = 4'hF;
    foreach (record_memory[i]) record_memory[i] = '0;
    $readmemh({prefix, ".counts.hex"}, count_memory);
    $readmemh({prefix, ".cfg.hex"}, config_memory);
    foreach (count_memory[i]) begin
      if (count_memory[i] == 32'hFFFF_FFFF) finish_fail({"case file missing or short: ", prefix, ".counts.hex"});
    end

    for (int p = 0; p < 4; p++) begin
      beat_count[p] = int'(count_memory[3*p]);
      chunks = int'(count_memory[3*p+1]);
      record_count[p] = int'(count_memory[3*p+2]);
      if (beat_count[p] > MAX_BEATS || chunks > MAX_CHUNKS || record_count[p] > MAX_RECORDS) begin
        finish_fail($sformatf("case %s partition %0d is larger than the bench buffers", name, p));
      end
      if (beat_count[p] > 0) begin
        $readmemh($sformatf("%s.p%0d.chunks.hex", prefix, p), beat_memory, p*MAX_BEATS, p*MAX_BEATS + beat_count[p] - 1);
        $readmemh($sformatf("%s.p%0d.last.hex", prefix, p), last_memory, p*MAX_BEATS, p*MAX_BEATS + beat_count[p] - 1);
      end
      if (record_count[p] > 0) begin
        $readmemh($sformatf("%s.p%0d.records.hex", prefix, p), record_memory, p*MAX_RECORDS, p*MAX_RECORDS + record_count[p] - 1);
      end

      // Split the beats into chunks at chunk_tlast
      chunk_count[p] = 0;
      position = 0;
      for (int i = 0; i < beat_count[p]; i++) begin
        if (last_memory[p*MAX_BEATS+i] > 4'h1) finish_fail($sformatf("case %s partition %0d: last bit %0d missing", name, p, i));
        if (last_memory[p*MAX_BEATS+i] == 4'h1) begin
          chunk_first[p][chunk_count[p]] = position;
          if (beat_memory[p*MAX_BEATS+position][63:48] != MARK) kind = KIND_UNMARKED;
          else if (i - position + 1 <= HEADER_BEATS) kind = KIND_HEADER_SHORT;
          else if (i - position + 1 < CHUNK_BEATS) kind = KIND_SHORT;
          else if (i - position + 1 > CHUNK_BEATS) kind = KIND_LONG;
          else kind = KIND_GOOD;
          chunk_kind[p][chunk_count[p]] = kind;
          chunk_count[p]++;
          position = i + 1;
        end
      end
      if (position != beat_count[p] || chunk_count[p] != chunks) begin
        finish_fail($sformatf("case %s partition %0d: %0d chunks end on chunk_tlast, counts say %0d", name, p, chunk_count[p], chunks));
      end

      // Every chunk that is called gives one group of records closed by end of chunk
      first_record = 0;
      for (int c = 0; c < chunk_count[p]; c++) begin
        chunk_record_first[p][c] = first_record;
        chunk_record_count[p][c] = 0;
        if (chunk_kind[p][c] != KIND_UNMARKED && chunk_kind[p][c] != KIND_HEADER_SHORT) begin
          do begin
            if (first_record >= record_count[p]) finish_fail($sformatf("case %s partition %0d: records end inside chunk %0d", name, p, c));
            chunk_record_count[p][c]++;
            first_record++;
          end while (!record_memory[p*MAX_RECORDS+first_record-1][63]);
        end
      end
      if (first_record != record_count[p]) begin
        finish_fail($sformatf("case %s partition %0d: %0d records left over", name, p, record_count[p] - first_record));
      end
    end
  endtask

  function automatic logic [11:0] config_address(input int index);
    if (index < 25) return REG_TRANS + 12'(4*index);
    if (index < 30) return REG_INIT + 12'(4*(index-25));
    return REG_THRESH;
  endfunction

  function automatic logic [31:0] config_readback(input int index, input logic [15:0] value);
    if (index < 30) return {{20{value[11]}}, value[11:0]};
    return {16'h0, value};
  endfunction

  function automatic logic [11:0] counter_address(input int part, input int counter);
    return REG_COUNTERS + 12'(32*part + 4*counter);
  endfunction

  // Upstream, request and sink model in the core clock domain

  task automatic void_upstream();
    stream_valid = 1'b0;
    stream_last = 1'b0;
    current_stray = 1'b0;
    stray_pending = 1'b0;
    pulse_waiting = 1'b0;
    creq_waiting = 1'b0;
    for (int p = 0; p < 4; p++) begin
      requests[p] = 0;
      in_chunk[p] = 1'b0;
      gap_left[p] = 0;
      expect_head[p] = expect_tail[p];
      got_records[p] = 0;
      got_chunks[p] = 0;
      stray_count[p] = 0;
      for (int k = 0; k < 5; k++) sent_kind[p][k] = 0;
    end
    last_progress = cycle;
  endtask

  task automatic start_chunk(input int p);
    int c;
    c = started[p] % chunk_count[p];
    first_frame_delay[p] = started[p] < planned_chunks ? delay_plan[started[p]] : 0;
    beat_in_chunk[p] = 0;
    started[p]++;
    requests[p]--;
    in_chunk[p] = 1'b1;
    beat_next[p] = p*MAX_BEATS + chunk_first[p][c];
    sent_kind[p][chunk_kind[p][c]]++;
    for (int r = 0; r < chunk_record_count[p][c]; r++) begin
      if (expect_tail[p] - expect_head[p] >= QUEUE_SIZE) finish_fail("expected record queue overflow");
      expect_queue[p][expect_tail[p] % QUEUE_SIZE] = p*MAX_RECORDS + chunk_record_first[p][c] + r;
      expect_tail[p]++;
    end
  endtask

  function automatic bit can_start(input int p);
    if (chunk_count[p] == 0 || hold[p] || requests[p] == 0 || gap_left[p] > 0) return 1'b0;
    return answer_all || started[p] < chunk_limit[p];
  endfunction

  task automatic take_record();
    int p;
    int index;

    if (pulse_waiting) begin
      if (pulse_tvalid !== 1'b1 || {pulse_tlast, pulse_tid, pulse_tdata} !== pulse_waiting_beat) begin
        report_error("pulse stream changed or dropped a record before pulse_tready");
      end
    end
    pulse_waiting = pulse_tvalid === 1'b1 && !pulse_tready;
    pulse_waiting_beat = {pulse_tlast, pulse_tid, pulse_tdata};

    if (pulse_tvalid === 1'b1 && pulse_tready) begin
      last_progress = cycle;
      if ($isunknown({pulse_tlast, pulse_tid, pulse_tdata})) begin
        report_error("pulse stream carries unknown bits");
      end else begin
        p = int'(pulse_tid);
        if (pulse_tlast != pulse_tdata[63]) report_error($sformatf("pulse_tlast %0d differs from record bit 63", pulse_tlast));
        if (pulse_tdata[39:38] != pulse_tid) report_error($sformatf("record bits 39:38 hold %0d, pulse_tid %0d", pulse_tdata[39:38], pulse_tid));
        if (expect_head[p] == expect_tail[p]) begin
          report_error($sformatf("partition %0d: record nobody expects: %s", p, record_text(pulse_tdata)));
        end else begin
          index = expect_queue[p][expect_head[p] % QUEUE_SIZE];
          expect_head[p]++;
          checked_records++;
          if (pulse_tdata !== record_memory[index]) begin
            report_error($sformatf("partition %0d record %0d of case %s:\n    got      %s\n    expected %s",
                                   p, index - p*MAX_RECORDS, case_name, record_text(pulse_tdata), record_text(record_memory[index])));
          end
        end
        if (pulse_tdata[23:16] == 8'hFF) full_width_records++;
        if (pulse_tdata[63]) begin
          eoc_cycle[p][got_chunks[p] % MAX_EOC] = cycle;
          got_chunks[p]++;
        end
        got_records[p]++;
      end
    end
  endtask

  task automatic take_request();
    int p;
    if (creq_waiting && (creq_valid !== 1'b1 || creq_dest !== creq_waiting_dest)) begin
      report_error("creq_valid dropped or creq_dest changed before creq_ready");
    end
    creq_waiting = creq_valid === 1'b1 && !creq_ready;
    creq_waiting_dest = creq_dest;
    if (creq_valid === 1'b1 && creq_ready) begin
      last_progress = cycle;
      if ($isunknown(creq_dest)) report_error("creq_dest unknown");
      p = int'(creq_dest);
      if (creq_barred_from[p] >= 0 && cycle > creq_barred_from[p]) begin
        report_error($sformatf("partition %0d requested a chunk after it was disabled", p));
      end
      requests[p]++;
      if (creq_logged < 8) begin
        creq_log[creq_logged] = p;
        creq_logged++;
      end
    end
  endtask

  // Cycles to a partition's next beat. The delay plan holds back the first frame beat of chosen
  // chunks, counted from their last header beat.
  function automatic int next_spacing(input int p);
    if (beat_in_chunk[p] == HEADER_BEATS && first_frame_delay[p] > 0) return first_frame_delay[p];
    if (header_spacing > 0 && (stream_last || beat_in_chunk[p] < HEADER_BEATS)) return header_spacing;
    if (spacing_high[p] > beat_spacing[p]) return random_range(beat_spacing[p], spacing_high[p]);
    return beat_spacing[p];
  endfunction

  task automatic drive_stream();
    for (int p = 0; p < 4; p++) begin
      if (gap_left[p] > 0) gap_left[p]--;
    end

    block_length = stream_valid && chunk_tready !== 1'b1 ? block_length + 1 : 0;
    if (block_length > longest_block) longest_block = block_length;
    if (stream_valid && chunk_tready === 1'b1) begin
      last_progress = cycle;
      if (current_stray) begin
        current_stray = 1'b0;
        stray_pending = 1'b0;
        stray_count[stray_dest]++;
      end else begin
        beat_next[current_part]++;
        beat_in_chunk[current_part]++;
        next_beat_cycle[current_part] = cycle + next_spacing(current_part) - 1;
        if (stream_last) begin
          in_chunk[current_part] = 1'b0;
          if (random_timing) gap_left[current_part] = random_range(1, 100);
        end
      end
      stream_valid = 1'b0;
      stream_last = 1'b0;
    end else if (stream_valid) begin
      return;
    end

    if (stray_pending) begin
      current_stray = 1'b1;
      stream_valid = 1'b1;
      stream_data = 64'h0000_0BAD_0000_BEEF;
      stream_dest = 2'(stray_dest);
      stream_last = 1'b0;
      return;
    end

    if (random_timing && random_range(0, 3) == 0) return;

    for (int k = 1; k <= 4; k++) begin
      automatic int p = (round_robin + k) % 4;
      if ((in_chunk[p] || can_start(p)) && cycle >= next_beat_cycle[p]) begin
        if (!in_chunk[p]) start_chunk(p);
        current_part = p;
        round_robin = p;
        stream_valid = 1'b1;
        stream_data = beat_memory[beat_next[p]];
        stream_dest = 2'(p);
        stream_last = last_memory[beat_next[p]][0];
        return;
      end
    end
  endtask

  task automatic drive_readiness();
    creq_ready_next = requests_held ? 1'b0 : random_timing ? random_word() % 2 == 0 : 1'b1;
    if (cycle < sink_stall_until) begin
      pulse_tready_next = 1'b0;
      last_progress = cycle;
    end else if (!random_timing) begin
      pulse_tready_next = 1'b1;
    end else begin
      if (tready_mode_left == 0) begin
        tready_mode = random_range(0, 2);
        tready_mode_left = random_range(20, 400);
      end
      tready_mode_left--;
      case (tready_mode)
        0: pulse_tready_next = 1'b1;
        1: pulse_tready_next = random_word() % 2 == 0;
        default: pulse_tready_next = random_word() % 8 == 0;
      endcase
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > cycle_limit) finish_fail("watchdog: run took too long");
    if (garbage) begin
      stream_valid = random_word() % 2 == 0;
      stream_data = {random_word(), random_word()};
      stream_dest = 2'(random_word());
      stream_last = random_word() % 2 == 0;
      creq_ready_next = random_word() % 2 == 0;
      pulse_tready_next = random_word() % 2 == 0;
    end else if (!rst_n) begin
      void_upstream();
    end else begin
      take_record();
      take_request();
      drive_stream();
      drive_readiness();
    end
  end

  // Inputs change at the falling edge, away from every edge the design samples
  always @(negedge clk) begin
    chunk_tvalid = stream_valid;
    chunk_tdata = stream_data;
    chunk_tdest = stream_dest;
    chunk_tlast = stream_last;
    creq_ready = creq_ready_next;
    pulse_tready = pulse_tready_next;
  end

  // No port takes a transfer while the logic behind it is in reset. Each reset is asserted
  // asynchronously, so its window opens 0.1 ns after the reset falls, between clock edges as
  // well as at them, and it closes at the second edge of its clock after the reset rises.
  // The power-on window opens 0.1 ns after the first clock edge in reset instead. From a random
  // start state a synchronizer output can already be low, so no falling edge reaches the flops
  // behind it and an edge-triggered simulation clears them only at that clock edge.
  always @(negedge rst_n) begin
    if (!core_started) @(posedge clk);
    #0.1;
    if (!rst_n) core_quiet = 1'b1;
  end

  always @(posedge rst_n) begin
    core_started = 1'b1;
    repeat (2) @(posedge clk);
    if (rst_n) core_quiet = 1'b0;
  end

  always @(negedge presetn) begin
    if (!apb_started) @(posedge pclk);
    #0.1;
    if (!presetn) apb_quiet = 1'b1;
  end

  always @(posedge presetn) begin
    apb_started = 1'b1;
    repeat (2) @(posedge pclk);
    if (presetn) apb_quiet = 1'b0;
  end

  always @(core_quiet or chunk_tready or creq_valid or pulse_tvalid) begin
    if (core_quiet && (chunk_tready !== 1'b0 || creq_valid !== 1'b0 || pulse_tvalid !== 1'b0)) begin
      report_error($sformatf("core in reset, yet chunk_tready %b creq_valid %b pulse_tvalid %b",
                             chunk_tready, creq_valid, pulse_tvalid));
    end
  end

  always @(apb_quiet or apb_pready) begin
    if (apb_quiet && apb_pready !== 1'b0) report_error("apb_pready is not 0 during presetn");
  end

`ifdef PARTITION_PORTS
  // Partition ports by hierarchical name, left out of the sign-off build
  logic [3:0] part_busy;

  assign part_busy[0] = |{dut.u_part0.chk_valid, dut.u_part0.cfg_wr, dut.u_part0.pls_credit, dut.u_part0.chk_credit,
                          dut.u_part0.chk_req, dut.u_part0.pls_valid, dut.u_part0.evt_chunk, dut.u_part0.evt_record,
                          dut.u_part0.evt_err_mark, dut.u_part0.evt_err_short, dut.u_part0.evt_err_long};
  assign part_busy[1] = |{dut.u_part1.chk_valid, dut.u_part1.cfg_wr, dut.u_part1.pls_credit, dut.u_part1.chk_credit,
                          dut.u_part1.chk_req, dut.u_part1.pls_valid, dut.u_part1.evt_chunk, dut.u_part1.evt_record,
                          dut.u_part1.evt_err_mark, dut.u_part1.evt_err_short, dut.u_part1.evt_err_long};
  assign part_busy[2] = |{dut.u_part2.chk_valid, dut.u_part2.cfg_wr, dut.u_part2.pls_credit, dut.u_part2.chk_credit,
                          dut.u_part2.chk_req, dut.u_part2.pls_valid, dut.u_part2.evt_chunk, dut.u_part2.evt_record,
                          dut.u_part2.evt_err_mark, dut.u_part2.evt_err_short, dut.u_part2.evt_err_long};
  assign part_busy[3] = |{dut.u_part3.chk_valid, dut.u_part3.cfg_wr, dut.u_part3.pls_credit, dut.u_part3.chk_credit,
                          dut.u_part3.chk_req, dut.u_part3.pls_valid, dut.u_part3.evt_chunk, dut.u_part3.evt_record,
                          dut.u_part3.evt_err_mark, dut.u_part3.evt_err_short, dut.u_part3.evt_err_long};

  always @(core_quiet or part_busy) begin
    if (core_quiet && part_busy !== 4'b0) report_error($sformatf("core in reset, yet partition ports busy %b", part_busy));
  end
`endif

  always @(posedge clk) begin
    if (core_armed && core_started && !core_quiet && $isunknown({chunk_tready, creq_valid, pulse_tvalid})) begin
      report_error("unknown control output in the core clock domain");
    end
  end

  always @(posedge pclk) begin
    if (apb_armed && apb_started && !apb_quiet && $isunknown(apb_pready)) report_error("apb_pready unknown");
  end

  // APB master

  // Drives at the falling edge of pclk and samples 1 ns before the rising edge, so that the
  // result does not depend on how a simulator orders a resumed task at a clock edge. A chained
  // access starts its setup phase in the cycle after the previous access completed.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit cut, output int waits,
                            input bit chained = 1'b0);
    rdata = '0;
    error = 1'b0;
    cut = 1'b1;
    waits = 0;
    if (!chained) @(negedge pclk);
    if (presetn) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = wdata;
      @(negedge pclk or negedge presetn);
      if (presetn) begin
        apb_penable = 1'b1;
        forever begin
          #(PCLK_NS / 2.0 - 1.0);
          if (!presetn) break;
          if (apb_pready === 1'b1) begin
            rdata = apb_prdata;
            error = apb_pslverr;
            if ($isunknown({apb_pslverr, apb_prdata})) report_error($sformatf("APB %h completes with unknown bits", address));
            @(negedge pclk or negedge presetn);
            cut = 1'b0;
            break;
          end
          waits++;
          if (waits > APB_TIMEOUT) finish_fail($sformatf("APB access to %h hangs", address));
          @(negedge pclk or negedge presetn);
          if (!presetn) break;
        end
      end
    end
    if (cut) begin
      rdata = '0;
      error = 1'b0;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    bit cut;
    int waits;
    apb_access(1'b1, address, wdata, rdata, error, cut, waits);
    if (cut || error != expect_error) begin
      report_error($sformatf("APB write %h <- %h: pslverr %0d cut %0d, expected pslverr %0d", address, wdata, error, cut, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    bit cut;
    int waits;
    apb_access(1'b0, address, '0, rdata, error, cut, waits);
    if (cut || error) report_error($sformatf("APB read %h: pslverr %0d cut %0d", address, error, cut));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== expected) report_error($sformatf("%s (%h) reads %h, expected %h", what, address, rdata, expected));
  endtask

  // Polls until the core-in-reset flag has cleared and accesses complete without error
  task automatic wait_core_ready();
    logic [31:0] rdata;
    bit error;
    bit cut;
    int waits;
    for (int i = 0; i < 50; i++) begin
      apb_access(1'b0, REG_CTRL, '0, rdata, error, cut, waits);
      if (!error && !cut) return;
      if (rdata !== '0) report_error($sformatf("access with pslverr returns data %h", rdata));
    end
    finish_fail("APB accesses still fail 50 accesses after reset");
  endtask

  // The core-in-reset flag is set again by either reset, so an access right after one may fail
  task automatic first_cycle_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    bit error;
    bit cut;
    int waits;
    apb_access(1'b0, address, '0, rdata, error, cut, waits);
    if (cut || (error ? rdata !== '0 : rdata !== expected)) begin
      report_error($sformatf("%s: pslverr %0d cut %0d data %h, expected %h", what, error, cut, rdata, expected));
    end
    wait_core_ready();
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    for (int i = 0; i < 400; i++) begin
      apb_read(REG_STATUS, rdata);
      if ((rdata & mask) == expected) return;
    end
    finish_fail($sformatf("STATUS never showed %s (last %h)", what, rdata));
  endtask

  // Resets

  task automatic power_on();
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_armed = 1'b1;
    apb_armed = 1'b1;
    #(100.0 + random_range(0, 3000) / 100.0);
    presetn = 1'b1;
    #(random_range(0, 3000) / 100.0);
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  // Asserts rst_n for its minimum length, away from the clock edges
  task automatic pulse_rst_n();
    @(posedge clk);
    #(period_ns * random_range(10, 40) / 100.0);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn();
    @(posedge pclk);
    #(PCLK_NS * random_range(10, 90) / 100.0);
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
  endtask

  // Configuration and traffic

  task automatic configure();
    for (int i = 0; i < 31; i++) apb_write(config_address(i), {16'h0, config_memory[i]});
    for (int i = 0; i < 31; i++) apb_check(config_address(i), config_readback(i, config_memory[i]), "configuration readback");
  endtask

  task automatic set_enables(input logic [3:0] mask);
    enable_mask = mask;
    apb_write(REG_CTRL, {28'h0, mask});
  endtask

  function automatic logic [3:0] case_partitions();
    logic [3:0] mask;
    for (int p = 0; p < 4; p++) mask[p] = chunk_count[p] > 0;
    return mask;
  endfunction

  task automatic set_limits(input int most);
    for (int p = 0; p < 4; p++) chunk_limit[p] = started[p] + (chunk_count[p] < most ? chunk_count[p] : most);
  endtask

  function automatic bit traffic_done();
    for (int p = 0; p < 4; p++) begin
      if (chunk_count[p] == 0) continue;
      if (in_chunk[p] || expect_head[p] != expect_tail[p]) return 1'b0;
      if (answer_all && requests[p] > 0) return 1'b0;
      if (!answer_all && !hold[p] && started[p] < chunk_limit[p]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic report_state();
    for (int p = 0; p < 4; p++) begin
      $display("  partition %0d: requests %0d started %0d/%0d in chunk %0d beat %0d records due %0d got %0d",
               p, requests[p], started[p], chunk_limit[p], in_chunk[p], beat_next[p] - p*MAX_BEATS,
               expect_tail[p] - expect_head[p], got_records[p]);
    end
  endtask

  task automatic wait_traffic();
    last_progress = cycle;
    while (!traffic_done()) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        report_state();
        finish_fail($sformatf("traffic stalled for %0d cycles", STALL_LIMIT));
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Disables every partition and answers what is still requested until all are idle
  task automatic drain();
    set_enables(4'h0);
    answer_all = 1'b1;
    wait_cycles(40);
    wait_traffic();
    wait_status(32'h1F, 32'h1F, "every partition idle");
    wait_traffic();
    answer_all = 1'b0;
    for (int p = 0; p < 4; p++) chunk_limit[p] = started[p];
  endtask

  task automatic check_counters();
    logic [31:0] flags;
    wait_cycles(200);
    flags = '0;
    for (int p = 0; p < 4; p++) begin
      apb_check(counter_address(p, COUNTER_CHUNKS), got_chunks[p], $sformatf("CHUNKS(%0d)", p));
      apb_check(counter_address(p, COUNTER_RECORDS), got_records[p], $sformatf("RECORDS(%0d)", p));
      apb_check(counter_address(p, COUNTER_ERR_MARK), sent_kind[p][KIND_UNMARKED], $sformatf("ERR_MARK(%0d)", p));
      apb_check(counter_address(p, COUNTER_ERR_SHORT), sent_kind[p][KIND_SHORT] + sent_kind[p][KIND_HEADER_SHORT], $sformatf("ERR_SHORT(%0d)", p));
      apb_check(counter_address(p, COUNTER_ERR_LONG), sent_kind[p][KIND_LONG], $sformatf("ERR_LONG(%0d)", p));
      apb_check(counter_address(p, COUNTER_DROPPED), stray_count[p], $sformatf("DROPPED(%0d)", p));
      flags[p] = sent_kind[p][KIND_UNMARKED] > 0;
      flags[4+p] = sent_kind[p][KIND_SHORT] + sent_kind[p][KIND_HEADER_SHORT] > 0;
      flags[8+p] = sent_kind[p][KIND_LONG] > 0;
      flags[12+p] = stray_count[p] > 0;
    end
    apb_check(REG_ERROR, flags, "ERROR");
  endtask

  task automatic send_stray(input int p);
    stray_dest = p;
    stray_pending = 1'b1;
    wait (!stray_pending);
    @(posedge clk);
  endtask

  // Starts a case on the partitions it feeds, with at most `most` chunks each
  task automatic run_case(input string name, input int most);
    load_case(name);
    configure();
    set_limits(most);
    set_enables(case_partitions());
  endtask

  // Cycles per 1000 frames of one partition, leaving out the first chunk and the drain
  function automatic int cycles_per_kframe(input int part, input int chunks);
    longint cycles;
    cycles = eoc_cycle[part][chunks - 2] - eoc_cycle[part][1];
    return int'((cycles * 1000 + (chunks - 3) * FRAMES_PER_CHUNK / 2) / ((chunks - 3) * FRAMES_PER_CHUNK));
  endfunction

  // Cycles per 1000 frames of one partition, from its second chunk to the last but one, taken at
  // the nearest whole cycle per chunk. An end-of-chunk record reaches the port a few cycles late,
  // by a varying amount, and rounding absorbs any span error under half a cycle per chunk. That is
  // why the workload needs more than 4*EOC_JITTER chunks.
  function automatic int sustained_cycles_per_kframe(input int part, input int chunks);
    longint span;
    longint per_chunk;
    int intervals;
    intervals = chunks - 3;
    span = eoc_cycle[part][chunks - 2] - eoc_cycle[part][1];
    per_chunk = (2 * span + intervals - 1) / (2 * intervals);
    return int'((per_chunk * 1000 + FRAMES_PER_CHUNK / 2) / FRAMES_PER_CHUNK);
  endfunction

  // Tests

  task automatic test_workload();
    int slowest;
    int figure;
    power_on();

    // The case over and over, so the span is long against the end-of-chunk jitter
    load_case("steady");
    configure();
    for (int p = 0; p < 4; p++) chunk_limit[p] = started[p] + WORKLOAD_PASSES * chunk_count[p];
    set_enables(case_partitions());
    wait_traffic();
    check_counters();

    // All four ask for two chunks at once after the enable, so requests are served in turn
    for (int i = 0; i + 3 < 8; i++) begin
      if (creq_log[i] == creq_log[i+1] || creq_log[i] == creq_log[i+2] || creq_log[i] == creq_log[i+3] ||
          creq_log[i+1] == creq_log[i+2] || creq_log[i+1] == creq_log[i+3] || creq_log[i+2] == creq_log[i+3]) begin
        report_error($sformatf("first requests not round-robin: %0d %0d %0d %0d %0d %0d %0d %0d", creq_log[0], creq_log[1],
                               creq_log[2], creq_log[3], creq_log[4], creq_log[5], creq_log[6], creq_log[7]));
        break;
      end
    end

    slowest = 0;
    for (int p = 0; p < 4; p++) begin
      if (got_chunks[p] <= 4 * EOC_JITTER + 3 || got_chunks[p] > MAX_EOC) begin
        finish_fail($sformatf("partition %0d called %0d chunks, out of range to measure", p, got_chunks[p]));
      end
      figure = sustained_cycles_per_kframe(p, got_chunks[p]);
      $display("partition %0d: %0d cycles over %0d chunks, %0d cycles per 1000 frames", p,
               eoc_cycle[p][got_chunks[p] - 2] - eoc_cycle[p][1], got_chunks[p] - 3, figure);
      if (figure > slowest) slowest = figure;
    end
    $display("FIGURE sustained_cycles_per_kframe %0d", slowest);
    if (slowest > KFRAME_LIMIT) report_error($sformatf("sustained rate %0d cycles per 1000 frames exceeds %0d", slowest, KFRAME_LIMIT));
  endtask

  task automatic test_random();
    power_on();
    random_timing = 1'b1;
    run_case("random", MAX_CHUNKS);
    for (int p = 0; p < 4; p++) chunk_limit[p] = started[p] + 6 * chunk_count[p];

    // One stall of the sink long enough to fill the pulse FIFO and use up the record credits
    wait (got_records[0] + got_records[1] + got_records[2] + got_records[3] >= 20);
    sink_stall_until = cycle + random_range(12000, 14000);
    wait_traffic();
    $display("longest block of the chunk stream: %0d cycles", longest_block);
    random_timing = 1'b0;
    check_counters();

    // Dense records under the same random timing, so the recursions often wait for room or frames
    drain();
    random_timing = 1'b1;
    run_case("ambiguous", MAX_CHUNKS);
    wait_traffic();
    random_timing = 1'b0;
    check_counters();
  endtask

  task automatic test_slow_beat();
    int figure;
    longint cycles;
    int frames;
    power_on();
    beat_spacing[0] = 4;
    run_case("steady", 6);
    wait_traffic();
    check_counters();
    // A partition that falls behind loses cycles on every chunk, while the merge can
    // delay a single end-of-chunk record by a few cycles
    figure = cycles_per_kframe(0, got_chunks[0]);
    cycles = eoc_cycle[0][got_chunks[0] - 2] - eoc_cycle[0][1];
    frames = (got_chunks[0] - 3) * FRAMES_PER_CHUNK;
    $display("partition 0 at one beat in 4 cycles: %0d cycles for %0d frames (%0d per 1000)", cycles, frames, figure);
    if (cycles * 1000 > frames * KFRAME_LIMIT + MERGE_JITTER * 1000) report_error("partition 0 falls behind at one beat in 4 cycles");
    beat_spacing[0] = 1;

    drain();
    run_case("empty", MAX_CHUNKS);
    wait_traffic();
    check_counters();

    // Slower than the partitions call, so every forward waits for frames again and again
    drain();
    for (int p = 0; p < 4; p++) beat_spacing[p] = 8;
    run_case("initial", MAX_CHUNKS);
    for (int p = 0; p < 4; p++) chunk_limit[p] = started[p] + 3 * chunk_count[p];
    wait_traffic();
    check_counters();
    for (int p = 0; p < 4; p++) beat_spacing[p] = 1;
  endtask

  task automatic test_framing();
    power_on();
    load_case("framing");
    send_stray(1);
    send_stray(3);
    configure();
    set_limits(MAX_CHUNKS);
    set_enables(case_partitions());
    wait_traffic();
    check_counters();
  endtask

  task automatic test_core_reset();
    logic [31:0] rdata;
    bit error;
    bit cut;
    int waits;

    power_on();
    run_case("steady", MAX_CHUNKS + 3);
    wait (got_chunks[0] >= 1 && in_chunk[0]);

    // An access while the flag is set completes at once with an error
    fork
      pulse_rst_n();
      begin
        wait (!rst_n);
        repeat (2) @(posedge pclk);
        apb_access(1'b0, REG_CTRL, '0, rdata, error, cut, waits);
        if (!error || rdata !== '0 || waits != 0) begin
          report_error($sformatf("read during rst_n: pslverr %0d data %h after %0d wait states", error, rdata, waits));
        end
      end
    join
    wait_core_ready();
    apb_check(REG_CTRL, '0, "CTRL after rst_n");
    apb_check(counter_address(0, COUNTER_RECORDS), '0, "RECORDS(0) after rst_n");

    // Requests from before the reset are void, so this beat is dropped
    send_stray(2);
    configure();
    set_enables(case_partitions());
    wait (got_chunks[1] >= 1 && in_chunk[1]);

    // A write in the first cycle after rst_n ends either lands or fails
    pulse_rst_n();
    apb_access(1'b1, REG_THRESH, 32'h0000_0302, rdata, error, cut, waits);
    wait_core_ready();
    apb_check(REG_THRESH, error ? 32'h0 : 32'h0000_0302, "THRESH written in the first cycle after rst_n");
    configure();
    set_enables(case_partitions());
    wait_traffic();
    check_counters();
  endtask

  task automatic test_apb_reset();
    logic [31:0] rdata;
    bit error;
    bit cut;
    int waits;

    power_on();
    run_case("steady", MAX_CHUNKS);
    wait (got_chunks[0] >= 1);

    pulse_presetn();
    first_cycle_read(REG_CTRL, {28'h0, enable_mask}, "CTRL in the first cycle after presetn");

    // Cut a read, then a write of the value CTRL already holds
    fork
      apb_access(1'b0, counter_address(1, COUNTER_RECORDS), '0, rdata, error, cut, waits);
      begin
        @(posedge pclk);
        #(random_range(0, 24000) / 100.0);
        pulse_presetn();
      end
    join
    if (!cut && error) report_error("read cut by presetn fails");
    first_cycle_read(REG_CTRL, {28'h0, enable_mask}, "CTRL after a read cut by presetn");

    fork
      apb_access(1'b1, REG_CTRL, {28'h0, enable_mask}, rdata, error, cut, waits);
      begin
        @(posedge pclk);
        #(random_range(0, 24000) / 100.0);
        pulse_presetn();
      end
    join
    if (!cut && error) report_error("write cut by presetn fails");
    first_cycle_read(REG_CTRL, {28'h0, enable_mask}, "CTRL after a write cut by presetn");
    apb_check(REG_THRESH, config_readback(30, config_memory[30]), "THRESH after presetn");

    wait_traffic();
    check_counters();
  endtask

  task automatic test_both_resets();
    logic [31:0] rdata;
    bit error;
    bit cut;
    int waits;

    // Power-on reset under random inputs
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_armed = 1'b1;
    apb_armed = 1'b1;
    garbage = 1'b1;
    repeat (random_range(4, 12)) begin
      @(negedge pclk);
      apb_psel = random_word() % 2 == 0;
      apb_penable = random_word() % 2 == 0;
      apb_pwrite = random_word() % 2 == 0;
      apb_paddr = 12'(random_word());
      apb_pwdata = random_word();
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    garbage = 1'b0;
    stream_valid = 1'b0;
    #(random_range(0, 3000) / 100.0);
    presetn = 1'b1;
    #(random_range(0, 3000) / 100.0);
    rst_n = 1'b1;
    wait_core_ready();

    // rst_n alone in mid-traffic, with an access at a random point around it
    random_timing = 1'b1;
    run_case("steady", MAX_CHUNKS);
    wait_cycles(random_range(300, 2500));
    fork
      pulse_rst_n();
      begin
        #(random_range(0, 15000) / 100.0);
        apb_access(1'b0, counter_address(random_range(0, 3), COUNTER_RECORDS), '0, rdata, error, cut, waits);
        if (cut || (error && rdata !== '0)) report_error($sformatf("access around rst_n: pslverr %0d cut %0d data %h", error, cut, rdata));
      end
    join
    wait_core_ready();
    configure();
    set_enables(case_partitions());
    wait_cycles(random_range(300, 2500));

    // presetn alone in mid-access
    fork
      apb_access(1'b0, counter_address(random_range(0, 3), COUNTER_CHUNKS), '0, rdata, error, cut, waits);
      begin
        #(random_range(0, 20000) / 100.0);
        pulse_presetn();
      end
    join
    if (!cut && error) report_error("read cut by presetn fails");
    first_cycle_read(REG_CTRL, {28'h0, enable_mask}, "CTRL in the first cycle after presetn");
    wait_cycles(random_range(300, 2500));

    // Both together, with an access in flight
    fork
      begin
        @(posedge clk);
        #(period_ns * random_range(10, 90) / 100.0);
        rst_n = 1'b0;
        presetn = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        presetn = 1'b1;
      end
      begin
        #(random_range(0, 5000) / 100.0);
        apb_access(1'b0, REG_CTRL, '0, rdata, error, cut, waits);
      end
    join
    first_cycle_read(REG_CTRL, '0, "CTRL in the first cycle after both resets");

    // Reset values, then every chunk checked
    apb_check(REG_ERROR, '0, "ERROR after both resets");
    apb_check(REG_THRESH, '0, "THRESH after both resets");
    for (int p = 0; p < 4; p++) apb_check(counter_address(p, COUNTER_CHUNKS), '0, "CHUNKS after both resets");
    wait_status(32'h1F, 32'h1F, "idle after both resets");
    run_case("steady", 4);
    wait_traffic();
    random_timing = 1'b0;
    check_counters();
  endtask

  // One transfer with a reset asserted `offset` ns after its setup phase starts
  task automatic cross_one(input bit core, input bit write, input real offset, input int index);
    logic [11:0] target;
    logic [11:0] old_value;
    logic [11:0] new_value;
    logic [31:0] rdata;
    logic [31:0] after;
    bit error;
    bit cut;
    bit error_after;
    bit cut_after;
    int waits;

    target = REG_TRANS + 12'(4*(index % 25));
    old_value = 12'h101 + 12'(index * 37);
    new_value = ~old_value;
    apb_write(target, {20'h0, old_value});
    apb_write(REG_THRESH, 32'h0000_A55A);

    fork
      apb_access(write, target, {20'h0, new_value}, rdata, error, cut, waits);
      begin
        wait (apb_psel === 1'b1);
        #(offset);
        if (core) rst_n = 1'b0;
        else presetn = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        presetn = 1'b1;
      end
    join

    if (core) begin
      // A transfer either completes normally or with pslverr and zero data
      if (cut) report_error("transfer cut by rst_n alone");
      if (error && rdata !== '0) report_error($sformatf("failed transfer returns %h", rdata));
      if (!error && !write && rdata !== {{20{old_value[11]}}, old_value}) begin
        report_error($sformatf("read cut by rst_n at %0.2f ns returns %h", offset, rdata));
      end
      wait_core_ready();
      apb_check(target, '0, "target after rst_n");
      apb_check(REG_THRESH, '0, "THRESH after rst_n");
    end else begin
      // The transfer lands whole at its own address or not at all
      apb_access(1'b0, target, '0, after, error_after, cut_after, waits);
      if (error_after) begin
        wait_core_ready();
        apb_read(target, after);
      end
      if (error) report_error($sformatf("transfer cut by presetn at %0.2f ns fails", offset));
      if (!cut && !write && rdata !== {{20{old_value[11]}}, old_value}) begin
        report_error($sformatf("read cut by presetn at %0.2f ns returns %h", offset, rdata));
      end
      if (write && !cut && after !== {{20{new_value[11]}}, new_value}) begin
        report_error($sformatf("completed write cut by presetn at %0.2f ns left %h", offset, after));
      end
      if (after !== {{20{old_value[11]}}, old_value} && !(write && after === {{20{new_value[11]}}, new_value})) begin
        report_error($sformatf("%s cut by presetn at %0.2f ns left %h at %h", write ? "write" : "read", offset, after, target));
      end
      apb_check(REG_CTRL, '0, "CTRL after a transfer cut by presetn");
      apb_check(REG_THRESH, 32'h0000_A55A, "THRESH after a transfer cut by presetn");
    end
  endtask

  task automatic test_crossing();
    logic [31:0] rdata;
    bit error;
    bit cut;
    int waits;
    real span;
    int index;

    power_on();
    apb_access(1'b0, REG_CTRL, '0, rdata, error, cut, waits);
    span = PCLK_NS * (waits + 10);
    $display("undisturbed transfer: %0d wait states, sweeping resets over %0.1f ns", waits, span);
    index = 0;
    for (int core = 1; core >= 0; core--) begin
      for (int step = 0; step * period_ns < span; step++) begin
        cross_one(core[0], 1'b0, 0.3 + step * period_ns, index);
        cross_one(core[0], 1'b1, 0.3 + step * period_ns, index + 1);
        index += 2;
      end
    end
  endtask

  task automatic test_apb();
    logic [11:0] unmapped [12] = '{12'h00C, 12'h014, 12'h03C, 12'h0A4, 12'h0BC, 12'h0D4,
                                   12'h0FC, 12'h118, 12'h11C, 12'h180, 12'h7FC, 12'hFFC};
    logic [31:0] rdata;
    bit error;
    bit cut;
    int waits;

    power_on();

    // Reset values
    apb_check(REG_CTRL, '0, "CTRL");
    apb_check(REG_ERROR, '0, "ERROR");
    for (int i = 0; i < 31; i++) apb_check(config_address(i), '0, "configuration reset value");
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 6; k++) apb_check(counter_address(p, k), '0, $sformatf("counter %0d of partition %0d", k, p));
    end
    wait_status(32'hFFFF_FFFF, 32'h1F, "idle and writable");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0, rdata, error, cut, waits);
      if (!error || rdata !== '0) report_error($sformatf("read of unmapped %h: pslverr %0d data %h", unmapped[i], error, rdata));
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end

    // Every rw register, upper bits dropped on write
    for (int i = 0; i < 31; i++) apb_write(config_address(i), 32'h5A5A_0000 ^ (32'h0000_0F37 * (i + 1)));
    for (int i = 0; i < 31; i++) apb_check(config_address(i), config_readback(i, 16'(32'h0000_0F37 * (i + 1))), "rw register");
    apb_write(REG_TRANS + 12'h00E, 32'h0000_0ABC);
    apb_check(REG_TRANS + 12'h00D, 32'hFFFF_FABC, "TRANS(3) through paddr[1:0] = 2");
    apb_write(REG_CTRL, 32'hFFFF_FFF0);
    apb_check(REG_CTRL, '0, "CTRL after writing only unused bits");

    // Reserved bits read 0, and table entries read sign-extended whatever the upper bits written
    apb_write(REG_THRESH, 32'hFFFF_FFFF);
    apb_check(REG_THRESH, 32'h0000_FFFF, "THRESH[31:16]");
    apb_write(REG_TRANS + 12'h004, 32'hFFFF_F7FF);
    apb_check(REG_TRANS + 12'h004, 32'h0000_07FF, "TRANS(0,1) positive");
    apb_write(REG_TRANS + 12'h060, 32'h0000_0800);
    apb_check(REG_TRANS + 12'h060, 32'hFFFF_F800, "TRANS(4,4) negative");
    apb_write(REG_INIT + 12'h010, 32'h7FFF_F800);
    apb_check(REG_INIT + 12'h010, 32'hFFFF_F800, "INIT(4) negative");
    apb_write(REG_INIT, 32'h8000_07FF);
    apb_check(REG_INIT, 32'h0000_07FF, "INIT(0) positive");

    // Back-to-back reads, each setup phase in the cycle after the previous completion, must wait
    // for the handshake and still return their own register
    for (int i = 0; i < 31; i++) apb_write(config_address(i), 32'h0000_0A11 + 32'(i * 101));
    apb_access(1'b0, config_address(0), '0, rdata, error, cut, waits);
    for (int i = 1; i < 31; i++) begin
      apb_access(1'b0, config_address(i), '0, rdata, error, cut, waits, 1'b1);
      if (error || cut || rdata !== config_readback(i, 16'(32'h0000_0A11 + 32'(i * 101)))) begin
        report_error($sformatf("back-to-back read of %h: pslverr %0d cut %0d data %h", config_address(i), error, cut, rdata));
      end
    end
    apb_access(1'b1, REG_TRANS, 32'h0000_0123, rdata, error, cut, waits, 1'b1);
    apb_access(1'b0, REG_TRANS, '0, rdata, error, cut, waits, 1'b1);
    if (error || cut || rdata !== 32'h0000_0123) report_error($sformatf("read right after a write returns %h", rdata));

    // Read-only registers ignore writes without an error
    apb_write(REG_STATUS, 32'h0);
    apb_write(counter_address(2, COUNTER_RECORDS), 32'h1234_5678);
    apb_write(counter_address(3, COUNTER_DROPPED), 32'hFFFF_FFFF);
    apb_check(counter_address(2, COUNTER_RECORDS), '0, "RECORDS(2) after a write");
    apb_check(counter_address(3, COUNTER_DROPPED), '0, "DROPPED(3) after a write");
    apb_check(REG_CTRL, '0, "CTRL after unmapped writes");
    apb_check(REG_ERROR, '0, "ERROR after unmapped writes");
    wait_status(32'hFFFF_FFFF, 32'h1F, "idle and writable after read-only writes");

    // Error flags clear on writing one
    send_stray(1);
    send_stray(2);
    apb_check(counter_address(1, COUNTER_DROPPED), 32'h1, "DROPPED(1)");
    apb_check(counter_address(2, COUNTER_DROPPED), 32'h1, "DROPPED(2)");
    apb_check(REG_ERROR, 32'h0000_6000, "ERROR after two unrequested beats");
    apb_write(REG_ERROR, 32'h0);
    apb_check(REG_ERROR, 32'h0000_6000, "ERROR after writing zero");
    apb_write(REG_ERROR, 32'h0000_2000);
    apb_check(REG_ERROR, 32'h0000_4000, "ERROR after clearing bit 13");
    apb_write(REG_ERROR, 32'hFFFF_FFFF);
    apb_check(REG_ERROR, 32'h0, "ERROR after clearing all");
    apb_check(counter_address(1, COUNTER_DROPPED), 32'h1, "DROPPED(1) after clearing ERROR");

    // Table writes only while disabled and idle
    load_case("steady");
    configure();
    hold[0] = 1'b1;
    chunk_limit[0] = 2;
    set_enables(4'h1);
    apb_write(REG_TRANS, 32'h0000_0123, 1'b1);
    apb_write(REG_THRESH, 32'h0000_0101, 1'b1);
    wait (requests[0] > 0);
    set_enables(4'h0);
    wait_cycles(40);
    wait_status(32'h1F, 32'h0E, "partition 0 busy with a request outstanding");
    apb_write(REG_INIT, 32'h0000_0456, 1'b1);
    for (int i = 0; i < 31; i++) apb_check(config_address(i), config_readback(i, config_memory[i]), "configuration after a refused write");
    hold[0] = 1'b0;
    answer_all = 1'b1;
    wait (in_chunk[0]);
    wait_traffic();
    wait_status(32'h1F, 32'h1F, "idle once the requests are answered");
    answer_all = 1'b0;
    apb_write(REG_TRANS, 32'h0000_0123);
    apb_check(REG_TRANS, 32'h0000_0123, "TRANS(0) written while idle");
    apb_check(counter_address(0, COUNTER_CHUNKS), got_chunks[0], "CHUNKS(0)");
    if (got_chunks[0] < 1) report_error("partition 0 called no chunk");

    // After a core reset the partitions call with the tables as the reset left them
    pulse_rst_n();
    wait_core_ready();
    load_case("defaults");
    for (int i = 0; i < 31; i++) begin
      if (config_memory[i] !== '0) finish_fail("case defaults is not the reset configuration");
      apb_check(config_address(i), '0, "configuration after rst_n");
    end
    set_limits(MAX_CHUNKS);
    set_enables(case_partitions());
    wait_traffic();
    check_counters();
  endtask

  task automatic test_dye256();
    power_on();
    full_width_records = 0;
    run_case("dye256", MAX_CHUNKS);
    wait_traffic();
    check_counters();
    if (full_width_records == 0) report_error("no record of width 256");

    // Chunks of equal emissions, called from pi alone
    drain();
    full_width_records = 0;
    run_case("initial", MAX_CHUNKS);
    wait_traffic();
    check_counters();
    if (full_width_records < 4) report_error($sformatf("%0d records of width 256, expected one per partition at least", full_width_records));
  endtask

  task automatic test_saturate();
    power_on();
    run_case("saturate", MAX_CHUNKS);
    wait_traffic();
    check_counters();

    // Vectors at the upper limit, with two to five states close in every frame
    drain();
    run_case("ambiguous", MAX_CHUNKS);
    for (int p = 0; p < 4; p++) chunk_limit[p] = started[p] + 4 * chunk_count[p];
    wait_traffic();
    check_counters();
  endtask

  task automatic test_disable();
    int records_before [4];
    power_on();
    run_case("steady", MAX_CHUNKS);
    wait (got_chunks[0] >= 1);

    // Partition 0 goes off with a request that the upstream holds back
    hold[0] = 1'b1;
    wait (requests[0] > 0 && !in_chunk[0]);
    set_enables(4'hE);
    creq_barred_from[0] = cycle + 40;
    wait_cycles(40);
    wait_status(32'h11, 32'h00, "partition 0 busy");
    apb_write(REG_TRANS, 32'h0000_0321, 1'b1);
    apb_check(REG_TRANS, config_readback(0, config_memory[0]), "TRANS(0) after a refused write");

    // Answered, the chunk is called and the partition goes idle beside the others
    for (int p = 1; p < 4; p++) records_before[p] = got_records[p];
    hold[0] = 1'b0;
    chunk_limit[0] = started[0] + requests[0];
    wait (started[0] >= chunk_limit[0] && !in_chunk[0] && expect_head[0] == expect_tail[0]);
    wait_status(32'h1, 32'h1, "partition 0 idle");
    for (int p = 1; p < 4; p++) begin
      if (got_records[p] == records_before[p]) report_error($sformatf("partition %0d stalled while partition 0 was disabled", p));
    end
    wait_traffic();
    check_counters();
    creq_barred_from[0] = -1;

    drain();
    apb_write(REG_TRANS, 32'h0000_0321);
    apb_check(REG_TRANS, 32'h0000_0321, "TRANS(0) written once every partition is idle");
  endtask

  // rst_n asserted with clk stopped, while every top stream offers a transfer and, in the build
  // with the partition ports, partition `part` offers or takes one too
  task automatic reset_stopped_clock(input int part);
    bit wanted;
    requests_held = 1'b1;
    sink_stall_until = cycle + STALL_LIMIT;
    do begin
      @(posedge clk);
      #(period_ns / 4.0);
      wanted = creq_valid === 1'b1 && pulse_tvalid === 1'b1 && chunk_tready === 1'b1;
`ifdef PARTITION_PORTS
      wanted = wanted && part_busy[part];
`endif
    end while (!wanted);

    // Between edges
    clk_stopped = 1'b1;
    @(negedge clk);
    #(period_ns);
    rst_n = 1'b0;
    #(100.0);
    clk_stopped = 1'b0;
    #(RESET_NS);
    @(posedge clk);
    #(period_ns * random_range(10, 40) / 100.0);
    rst_n = 1'b1;
    requests_held = 1'b0;
    sink_stall_until = 0;
    wait_core_ready();
  endtask

  task automatic test_clock_stop();
    logic [31:0] rdata;
    bit error;
    bit cut;
    int waits;

    power_on();
    for (int p = 0; p < 4; p++) begin
      run_case("steady", MAX_CHUNKS);
      wait (got_records[p] >= 1);
      reset_stopped_clock(p);
    end

    // presetn while apb_pready is high and pclk is stopped
    fork
      apb_access(1'b0, REG_CTRL, '0, rdata, error, cut, waits);
      begin
        wait (apb_pready === 1'b1);
        pclk_stopped = 1'b1;
        @(negedge pclk);
        #(PCLK_NS / 4.0);
        presetn = 1'b0;
        #(100.0);
        pclk_stopped = 1'b0;
        #(RESET_NS);
        @(posedge pclk);
        #(PCLK_NS * random_range(10, 90) / 100.0);
        presetn = 1'b1;
      end
    join
    first_cycle_read(REG_CTRL, '0, "CTRL after presetn with pclk stopped");

    // Traffic after it all
    run_case("steady", 2);
    wait_traffic();
    check_counters();
  endtask

  // A stream shared by four partitions, where header beats wait behind the others' frame beats
  task automatic test_interleave();
    longint cycles;
    int frames;
    int figure;
    power_on();
    header_spacing = 8;
    for (int p = 0; p < 4; p++) begin
      beat_spacing[p] = 4;
      spacing_high[p] = 5;
    end
    run_case("steady", MAX_CHUNKS);
    wait_traffic();
    check_counters();
    for (int p = 0; p < 4; p++) begin
      figure = cycles_per_kframe(p, got_chunks[p]);
      cycles = eoc_cycle[p][got_chunks[p] - 2] - eoc_cycle[p][1];
      frames = (got_chunks[p] - 3) * FRAMES_PER_CHUNK;
      $display("partition %0d with late header beats: %0d cycles for %0d frames (%0d per 1000)", p, cycles, frames, figure);
      if (cycles * 1000 > frames * KFRAME_LIMIT + MERGE_JITTER * 1000) report_error($sformatf("partition %0d falls behind with late header beats", p));
    end
  endtask

  task automatic test_stalls();
    power_on();

    // Forward waits at every odd step, checkpoint steps included
    for (int p = 0; p < 4; p++) beat_spacing[p] = 7;
    run_case("stalls", 3);
    wait_traffic();
    check_counters();
    for (int p = 0; p < 4; p++) beat_spacing[p] = 1;

    // Groups of a late chunk, one on time and one whose frame 0 reaches the forward in the first,
    // second or third cycle of the last step before its boundary. Each partition runs alone,
    // because on a shared stream a beat waits a varying number of cycles for its turn.
    drain();
    for (int c = 0; c < 9; c++) delay_plan[c] = c % 3 == 0 ? 70 : c % 3 == 1 ? 0 : 31 + c / 3;
    planned_chunks = 9;
    for (int p = 0; p < 4; p++) begin
      started[p] = 0;
      chunk_limit[p] = 0;
    end
    set_enables(case_partitions());
    for (int p = 0; p < 4; p++) begin
      chunk_limit[p] = planned_chunks;
      wait_traffic();
    end
    check_counters();
    planned_chunks = 0;
  endtask

  // Settings that a test may change, restored before the next test of a chained run
  task automatic bench_defaults();
    for (int p = 0; p < 4; p++) begin
      hold[p] = 1'b0;
      chunk_limit[p] = 0;
      started[p] = 0;
      beat_spacing[p] = 1;
      spacing_high[p] = 0;
      creq_barred_from[p] = -1;
    end
    header_spacing = 0;
    planned_chunks = 0;
    answer_all = 1'b0;
    random_timing = 1'b0;
    requests_held = 1'b0;
    sink_stall_until = 0;
    creq_logged = 0;
    longest_block = 0;
    full_width_records = 0;
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "slow_beat": test_slow_beat();
      "framing": test_framing();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "crossing": test_crossing();
      "apb": test_apb();
      "dye256": test_dye256();
      "saturate": test_saturate();
      "disable": test_disable();
      "clock_stop": test_clock_stop();
      "interleave": test_interleave();
      "stalls": test_stalls();
      default: finish_fail({"unknown test ", name});
    endcase
  endtask

  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.62;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) random_state = 32'h1;
    void'(random_word());
    pclk_start_ns = random_range(0, 1999) / 100.0;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 5; k++) sent_kind[p][k] = 0;
      chunk_count[p] = 0;
    end
    $display("test %s seed %0d clk %0.3f ns pclk start %0.2f ns", test_name, seed, period_ns, pclk_start_ns);

    // A stopped clock falls at its next half period and stays low
    fork
      forever begin
        #(period_ns / 2.0);
        clk = clk_stopped ? 1'b0 : ~clk;
      end
      begin
        #(pclk_start_ns);
        forever begin
          #(PCLK_NS / 2.0);
          pclk = pclk_stopped ? 1'b0 : ~pclk;
        end
      end
    join_none

    // A run can chain tests, such as +test=core_reset,clock_stop, each from its own power-on reset
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          if (first > 0) bench_defaults();
          run_test(test_name.substr(first, i - 1));
          first = i + 1;
        end
      end
    end

    if (error_count > 0) finish_fail("errors found");
    $display("%0d records checked in %0d cycles", checked_records, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
