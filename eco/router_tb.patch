--- a/tb/ppc_tb.sv
+++ b/tb/ppc_tb.sv
@@ -16,6 +16,7 @@
   localparam int CHUNK_BEATS = 133;
   localparam int FRAMES_PER_CHUNK = 256;
   localparam logic [15:0] MARK = 16'hC3A5;
+  localparam logic [63:0] STRAY_BEAT = 64'h0000_0BAD_0000_BEEF;
 
   // Chunk kinds, as the partition's framing recovery sees them
   localparam int KIND_GOOD = 0;
@@ -187,6 +188,9 @@
   bit apb_started = 1'b0;
   bit clk_stopped = 1'b0;
   bit pclk_stopped = 1'b0;
+  bit direct_drive = 1'b0;
+  longint beat_taken_cycle = -1;
+  longint request_cycle [4] = '{-1, -1, -1, -1};
 
   // Expected records and counts since the last core reset
   int expect_queue [4][QUEUE_SIZE];
@@ -432,6 +436,7 @@
         report_error($sformatf("partition %0d requested a chunk after it was disabled", p));
       end
       requests[p]++;
+      request_cycle[p] = cycle;
       if (creq_logged < 8) begin
         creq_log[creq_logged] = p;
         creq_logged++;
@@ -479,7 +484,7 @@
     if (stray_pending) begin
       current_stray = 1'b1;
       stream_valid = 1'b1;
-      stream_data = 64'h0000_0BAD_0000_BEEF;
+      stream_data = STRAY_BEAT;
       stream_dest = 2'(stray_dest);
       stream_last = 1'b0;
       return;
@@ -538,8 +543,15 @@
     end else begin
       take_record();
       take_request();
-      drive_stream();
-      drive_readiness();
+      if (!direct_drive) begin
+        drive_stream();
+        drive_readiness();
+      end else if (chunk_tvalid && chunk_tready === 1'b1) begin
+        beat_taken_cycle = cycle;
+        last_progress = cycle;
+        stream_valid = 1'b0;
+        stream_last = 1'b0;
+      end
     end
   end
 
@@ -872,6 +884,58 @@
     @(posedge clk);
   endtask
 
+  // Direct drive of the chunk port and creq_ready
+
+  // Acts a quarter period after the edge, where the outputs have settled for the next edge and the
+  // inputs set here are applied at the falling edge before it
+  task automatic next_slot();
+    @(posedge clk);
+    #(period_ns / 4.0);
+  endtask
+
+  // A beat on offer is withdrawn at the edge that takes it, so this returns in the cycle after
+  task automatic wait_taken();
+    while (stream_valid) begin
+      next_slot();
+      if (cycle - last_progress > STALL_LIMIT) finish_fail($sformatf("beat for partition %0d never taken", stream_dest));
+    end
+  endtask
+
+  task automatic offer_beat(input int dest, input logic [63:0] data, input bit last);
+    stream_valid = 1'b1;
+    stream_data = data;
+    stream_dest = 2'(dest);
+    stream_last = last;
+    wait_taken();
+  endtask
+
+  // A chunk beat on offer stays there until taken, so it counts as sent at once
+  task automatic count_offered(input int p);
+    beat_next[p]++;
+    beat_in_chunk[p]++;
+    if (stream_last) in_chunk[p] = 1'b0;
+  endtask
+
+  task automatic present_next_beat(input int p);
+    if (!in_chunk[p] && !can_start(p)) finish_fail($sformatf("partition %0d has no beat to send", p));
+    if (!in_chunk[p]) start_chunk(p);
+    stream_valid = 1'b1;
+    stream_data = beat_memory[beat_next[p]];
+    stream_dest = 2'(p);
+    stream_last = last_memory[beat_next[p]][0];
+    count_offered(p);
+  endtask
+
+  // Raises creq_ready for one cycle and returns in the cycle after the transfer
+  task automatic take_held_request(input int p);
+    if (creq_valid !== 1'b1 || creq_dest !== 2'(p)) begin
+      report_error($sformatf("creq_valid %b creq_dest %0d, expected a request of partition %0d", creq_valid, creq_dest, p));
+    end
+    creq_ready_next = 1'b1;
+    next_slot();
+    creq_ready_next = 1'b0;
+  endtask
+
   // Starts a case on the partitions it feeds, with at most `most` chunks each
   task automatic run_case(input string name, input int most);
     load_case(name);
@@ -1008,6 +1072,260 @@
     check_counters();
   endtask
 
+  // Enables p, and q if q >= 0, with creq_ready low, and returns once p's first request is on creq
+  task automatic enable_held(input int p, input int q);
+    requests_held = 1'b1;
+    set_enables(4'(1 << p) | (q >= 0 ? 4'(1 << q) : 4'h0));
+    next_slot();
+    for (int i = 0; creq_valid !== 1'b1 || creq_dest !== 2'(p); i++) begin
+      if (i > 100) finish_fail($sformatf("partition %0d offers no request", p));
+      next_slot();
+    end
+  endtask
+
+  // From a core reset, partition p enabled with its first request held on creq. With q >= 0, q
+  // streams at full rate until the slice is full, and the task returns in a cycle where the beat of
+  // q at the head waits for a credit and the place behind it is free.
+  task automatic stray_setup(input int p, input int q);
+    pulse_rst_n();
+    wait_core_ready();
+    configure();
+    if (q >= 0) begin
+      chunk_limit[q] = started[q] + 2;
+      set_enables(4'(1 << q));
+
+      // Past its 8 credits and the two places of the slice, with both of its requests taken
+      wait (in_chunk[q] && beat_in_chunk[q] >= 12);
+    end
+
+    enable_held(p, q);
+
+    // Take over the stream, and fill the slice with beats of q
+    direct_drive = 1'b1;
+    if (stream_valid) count_offered(current_part);
+    if (q >= 0) begin
+      wait_taken();
+      while (chunk_tready === 1'b1) begin
+        present_next_beat(q);
+        wait_taken();
+      end
+    end
+
+    // The head has moved on and the beat of q behind it is now the head
+    while (chunk_tready !== 1'b1) next_slot();
+  endtask
+
+  // The next beat of q is offered behind the head. Releases up to 1.4 keep the stray beat in the
+  // slice and later ones drop it at the port. Either way a full slice shows that the head still waits.
+  task automatic check_head(input int q, input string what);
+    if (q >= 0 && chunk_tready !== 1'b0) report_error($sformatf("beat of partition %0d no longer waits at the head after %s", q, what));
+    if (q < 0 && chunk_tready !== 1'b1) report_error($sformatf("chunk_tready %b after %s on a free stream", chunk_tready, what));
+  endtask
+
+  // The upstream answers what it still may, then the counters are compared. Missing records are
+  // reported once and not waited for, and CHUNKS is also held against the chunks sent, because the
+  // counter check compares it with the end-of-chunk records received.
+  task automatic stray_finish();
+    wait_taken();
+    direct_drive = 1'b0;
+    requests_held = 1'b0;
+    last_progress = cycle;
+    while (!traffic_done() && cycle - last_progress <= STALL_LIMIT) @(posedge clk);
+    for (int p = 0; p < 4; p++) begin
+      if (expect_head[p] != expect_tail[p]) begin
+        report_error($sformatf("partition %0d: %0d records never came", p, expect_tail[p] - expect_head[p]));
+        expect_head[p] = expect_tail[p];
+      end
+    end
+    check_counters();
+    for (int p = 0; p < 4; p++) begin
+      apb_check(counter_address(p, COUNTER_CHUNKS), sent_kind[p][KIND_GOOD] + sent_kind[p][KIND_SHORT] + sent_kind[p][KIND_LONG],
+                $sformatf("CHUNKS(%0d) against the chunks sent", p));
+    end
+  endtask
+
+  // A stray beat for p, then p's first request `gap` cycles later, then the requested chunk
+  task automatic stray_before_request(input int p, input int q, input bit last, input int gap);
+    longint stray_cycle;
+    stray_setup(p, q);
+    offer_beat(p, STRAY_BEAT, last);
+    stray_count[p]++;
+    stray_cycle = beat_taken_cycle;
+    if (q >= 0) present_next_beat(q);
+
+    repeat (gap - 1) next_slot();
+    take_held_request(p);
+    if (request_cycle[p] != stray_cycle + gap) begin
+      report_error($sformatf("request of partition %0d %0d cycles after the stray beat, planned %0d",
+                             p, request_cycle[p] - stray_cycle, gap));
+    end
+    check_head(q, "the request");
+    chunk_limit[p] = started[p] + 1;
+    stray_finish();
+  endtask
+
+  // Beat 0 of p's chunk on the edge that takes p's request. It is dropped, and the partition sees
+  // the rest as an unmarked chunk without records.
+  task automatic first_beat_with_request(input int p, input int q);
+    int chunk;
+    int first;
+    stray_setup(p, q);
+    chunk = started[p] % chunk_count[p];
+    first = p*MAX_BEATS + chunk_first[p][chunk];
+    if (chunk_kind[p][chunk] != KIND_GOOD || beat_memory[first + 1][63:48] == MARK) begin
+      finish_fail($sformatf("chunk %0d of partition %0d does not suit", chunk, p));
+    end
+    if (creq_valid !== 1'b1 || creq_dest !== 2'(p)) report_error($sformatf("no request of partition %0d held", p));
+    creq_ready_next = 1'b1;
+    offer_beat(p, beat_memory[first], 1'b0);
+    creq_ready_next = 1'b0;
+    if (request_cycle[p] != beat_taken_cycle) begin
+      report_error($sformatf("request of partition %0d at cycle %0d, its beat 0 at %0d", p, request_cycle[p], beat_taken_cycle));
+    end
+
+    // Beat 0 counts as dropped, and the rest, sent by the model, as an unmarked chunk
+    started[p]++;
+    requests[p]--;
+    in_chunk[p] = 1'b1;
+    beat_next[p] = first + 1;
+    beat_in_chunk[p] = 1;
+    sent_kind[p][KIND_UNMARKED]++;
+    stray_count[p]++;
+
+    if (q >= 0) present_next_beat(q);
+    next_slot();
+    check_head(q, "beat 0 and the request");
+    chunk_limit[p] = started[p];
+    stray_finish();
+  endtask
+
+  // From a core reset, partition p has exactly one request taken and its second held on creq, and
+  // all beats of its chunk but chunk_tlast have been sent at full rate. With q >= 0, q holds both of
+  // its requests and has not been sent a beat yet.
+  task automatic held_setup(input int p, input int q);
+    pulse_rst_n();
+    wait_core_ready();
+    configure();
+    if (q >= 0) begin
+      chunk_limit[q] = started[q];
+      set_enables(4'(1 << q));
+      wait (requests[q] == 2);
+    end
+    enable_held(p, q);
+    direct_drive = 1'b1;
+    take_held_request(p);
+    chunk_limit[p] = started[p] + 1;
+    if (q >= 0) chunk_limit[q] = started[q] + 2;
+    do begin
+      present_next_beat(p);
+      wait_taken();
+    end while (!last_memory[beat_next[p]][0]);
+  endtask
+
+  // Beats of q at full rate, past its 8 credits and the two places of the slice, then until one of
+  // them waits at the head with the place behind it free
+  task automatic block_head(input int q);
+    int sent;
+    sent = 0;
+    do begin
+      present_next_beat(q);
+      wait_taken();
+      sent++;
+    end while (sent < 10 || chunk_tready === 1'b1);
+    while (chunk_tready !== 1'b1) next_slot();
+  endtask
+
+  // The chunk_tlast beat of p must close the port behind it, which shows that the beat ahead of it
+  // still waits for a credit. Returns in the cycle after the transfer.
+  task automatic send_held_last(input int p, input string ahead);
+    present_next_beat(p);
+    wait_taken();
+    if (chunk_tready !== 1'b0) report_error($sformatf("chunk_tlast beat of partition %0d was not held behind %s", p, ahead));
+  endtask
+
+  // The only request of p is ended by a chunk_tlast beat that waits in the slice, behind a beat of q
+  // without credit when `blocked` is set and behind p's own beat otherwise. One more beat of p, offered
+  // at once, goes in when the port opens again and must be dropped. The port reopens in the cycle after
+  // the head moves on, so the chunk_tlast beat is then at the head. Behind p's own beat it has no credit
+  // either, and the next beat of q must close the port to show that it is still there.
+  task automatic stray_after_held_last(input int p, input int q, input bit blocked, input bit last);
+    longint stray_cycle;
+    held_setup(p, q);
+    if (blocked) block_head(q);
+    send_held_last(p, blocked ? "the waiting beat of another partition" : "its own waiting beat");
+    offer_beat(p, STRAY_BEAT, last);
+    stray_count[p]++;
+    stray_cycle = beat_taken_cycle;
+    if (chunk_tready !== 1'b1) report_error($sformatf("beat of partition %0d behind its held chunk_tlast beat took a place in the slice", p));
+    if (!blocked) begin
+      present_next_beat(q);
+      wait_taken();
+      if (beat_taken_cycle != stray_cycle + 1) begin
+        report_error($sformatf("beat of partition %0d %0d cycles after the dropped beat, planned 1", q, beat_taken_cycle - stray_cycle));
+      end
+      if (chunk_tready !== 1'b0) report_error($sformatf("chunk_tlast beat of partition %0d left the slice before the beat of partition %0d", p, q));
+    end
+    chunk_limit[p] = started[p];
+    stray_finish();
+  endtask
+
+  // As above, but p's next request transfers while the chunk_tlast beat is held, and the next beat is
+  // beat 0 of a good chunk, which must be called. Behind a beat of q the request goes while the port is
+  // closed and beat 0 at the reopening. Behind p's own beat the request goes at the reopening and beat 0
+  // in the next cycle, the first it may, where it must close the port behind the chunk_tlast beat.
+  task automatic request_under_held_last(input int p, input int q, input bit blocked);
+    longint last_cycle;
+    held_setup(p, q);
+    if (blocked) block_head(q);
+    send_held_last(p, blocked ? "the waiting beat of another partition" : "its own waiting beat");
+    last_cycle = beat_taken_cycle;
+    if (!blocked) while (chunk_tready !== 1'b1) next_slot();
+    take_held_request(p);
+    if (blocked && request_cycle[p] != last_cycle + 1) begin
+      report_error($sformatf("request of partition %0d %0d cycles after its chunk_tlast beat, planned 1", p, request_cycle[p] - last_cycle));
+    end
+    chunk_limit[p] = started[p] + 1;
+    present_next_beat(p);
+    wait_taken();
+    if (!blocked && beat_taken_cycle != request_cycle[p] + 1) begin
+      report_error($sformatf("beat 0 of partition %0d %0d cycles after its request, planned 1", p, beat_taken_cycle - request_cycle[p]));
+    end
+    if (!blocked && chunk_tready !== 1'b0) begin
+      report_error($sformatf("chunk_tready high after beat 0 of partition %0d, which should wait behind the chunk_tlast beat", p));
+    end
+    chunk_limit[p] = started[p];
+    stray_finish();
+  endtask
+
+  // Unrequested beats judged at the port, whether or not a beat of another partition waits at the
+  // head of the slice
+  task automatic test_stray();
+    power_on();
+    load_case("steady");
+
+    // Stray beat before the first request
+    stray_before_request(1, -1, 1'b0, 1);
+    stray_before_request(1, 0, 1'b0, 1);
+    stray_before_request(2, 3, 1'b0, 2);
+    stray_before_request(3, 2, 1'b0, 3);
+
+    // With chunk_tlast, which must not end the request
+    stray_before_request(0, -1, 1'b1, 1);
+    stray_before_request(0, 1, 1'b1, 2);
+
+    // First beat in the cycle of its own request
+    first_beat_with_request(2, -1);
+    first_beat_with_request(3, 1);
+
+    // A chunk_tlast beat still in the slice ends the only request
+    stray_after_held_last(2, 0, 1'b0, 1'b0);
+    stray_after_held_last(1, 3, 1'b1, 1'b1);
+
+    // A request sent meanwhile makes the next beat the first of a chunk
+    request_under_held_last(3, -1, 1'b0);
+    request_under_held_last(0, 2, 1'b1);
+  endtask
+
   task automatic test_core_reset();
     logic [31:0] rdata;
     bit error;
@@ -1700,6 +2018,7 @@
     answer_all = 1'b0;
     random_timing = 1'b0;
     requests_held = 1'b0;
+    direct_drive = 1'b0;
     sink_stall_until = 0;
     creq_logged = 0;
     longest_block = 0;
@@ -1712,6 +2031,7 @@
       "random": test_random();
       "slow_beat": test_slow_beat();
       "framing": test_framing();
+      "stray": test_stray();
       "core_reset": test_core_reset();
       "apb_reset": test_apb_reset();
       "both_resets": test_both_resets();
