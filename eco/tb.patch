--- a/tb/ppc_tb.sv
+++ b/tb/ppc_tb.sv
@@ -327,6 +327,11 @@
     return REG_COUNTERS + 12'(32*part + 4*counter);
   endfunction
 
+  // STATUS, then the six counters of each partition
+  function automatic logic [11:0] readonly_address(input int index);
+    return index == 0 ? REG_STATUS : counter_address((index - 1) / 6, (index - 1) % 6);
+  endfunction
+
   // Upstream, request and sink model in the core clock domain
 
   task automatic void_upstream();
@@ -848,6 +853,18 @@
     apb_check(REG_ERROR, flags, "ERROR");
   endtask
 
+  // A counter as the bench counts it, exact once traffic has stopped
+  function automatic logic [31:0] expected_count(input int part, input int counter);
+    case (counter)
+      COUNTER_CHUNKS: return got_chunks[part];
+      COUNTER_RECORDS: return got_records[part];
+      COUNTER_ERR_MARK: return sent_kind[part][KIND_UNMARKED];
+      COUNTER_ERR_SHORT: return sent_kind[part][KIND_SHORT] + sent_kind[part][KIND_HEADER_SHORT];
+      COUNTER_ERR_LONG: return sent_kind[part][KIND_LONG];
+      default: return stray_count[part];
+    endcase
+  endfunction
+
   task automatic send_stray(input int p);
     stray_dest = p;
     stray_pending = 1'b1;
@@ -1311,10 +1328,10 @@
     apb_access(1'b0, REG_TRANS, '0, rdata, error, cut, waits, 1'b1);
     if (error || cut || rdata !== 32'h0000_0123) report_error($sformatf("read right after a write returns %h", rdata));
 
-    // Read-only registers ignore writes without an error
-    apb_write(REG_STATUS, 32'h0);
-    apb_write(counter_address(2, COUNTER_RECORDS), 32'h1234_5678);
-    apb_write(counter_address(3, COUNTER_DROPPED), 32'hFFFF_FFFF);
+    // Read-only registers refuse writes
+    apb_write(REG_STATUS, 32'h0, 1'b1);
+    apb_write(counter_address(2, COUNTER_RECORDS), 32'h1234_5678, 1'b1);
+    apb_write(counter_address(3, COUNTER_DROPPED), 32'hFFFF_FFFF, 1'b1);
     apb_check(counter_address(2, COUNTER_RECORDS), '0, "RECORDS(2) after a write");
     apb_check(counter_address(3, COUNTER_DROPPED), '0, "DROPPED(3) after a write");
     apb_check(REG_CTRL, '0, "CTRL after unmapped writes");
@@ -1374,6 +1391,114 @@
     check_counters();
   endtask
 
+  // Read data of a write is defined only while the core-in-reset flag fails every access, as zero,
+  // so only writes made then are checked for it
+  task automatic readonly_write(input logic [11:0] address, input logic [31:0] wdata, output int waits,
+                                input bit zero_data = 1'b0);
+    logic [31:0] rdata;
+    bit error;
+    bit cut;
+    apb_access(1'b1, address, wdata, rdata, error, cut, waits);
+    if (cut || !error || (zero_data && rdata !== '0)) begin
+      report_error($sformatf("write to read-only %h: pslverr %0d cut %0d data %h", address, error, cut, rdata));
+    end
+  endtask
+
+  task automatic test_readonly();
+    logic [11:0] address;
+    logic [31:0] first_read;
+    logic [31:0] second_read;
+    logic [31:0] rdata;
+    bit error;
+    bit cut;
+    int waits;
+    int counter;
+    longint start;
+    int accepted_low = APB_TIMEOUT;
+    int accepted_high = 0;
+    int refused_low = APB_TIMEOUT;
+    int refused_high = 0;
+
+    power_on();
+    run_case("steady", MAX_CHUNKS);
+    for (int p = 0; p < 4; p++) chunk_limit[p] = started[p] + 3 * chunk_count[p];
+    wait (got_chunks[0] >= 1 && got_chunks[3] >= 1);
+
+    // Mid-traffic, each write between an accepted one and two reads
+    for (int i = 0; i < 25; i++) begin
+      address = readonly_address(i);
+      counter = (i - 1) % 6;
+      start = cycle;
+      apb_read(address, first_read);
+      apb_access(1'b1, REG_ERROR, '0, rdata, error, cut, waits);
+      if (error || cut) report_error($sformatf("ERROR write in mid-traffic: pslverr %0d cut %0d", error, cut));
+      if (waits < accepted_low) accepted_low = waits;
+      if (waits > accepted_high) accepted_high = waits;
+      readonly_write(address, ~first_read, waits);
+      if (waits < refused_low) refused_low = waits;
+      if (waits > refused_high) refused_high = waits;
+      apb_read(address, second_read);
+
+      // A partition sends at most one record every 5 cycles
+      if (i == 0) begin
+        if (second_read !== '0) report_error($sformatf("STATUS reads %h in mid-traffic after a write, expected 0", second_read));
+      end else if (counter > COUNTER_RECORDS) begin
+        if (second_read !== expected_count((i - 1) / 6, counter)) begin
+          report_error($sformatf("counter %h reads %h after a write, expected %h", address, second_read, expected_count((i - 1) / 6, counter)));
+        end
+      end else if (second_read < first_read || second_read - first_read > (cycle - start) / 5 + 1) begin
+        report_error($sformatf("counter %h reads %h before a write and %h after, %0d cycles apart", address, first_read, second_read, cycle - start));
+      end
+    end
+    if (traffic_done()) report_error("traffic ended before the read-only writes did");
+
+    // Other access types as before
+    apb_write(REG_CTRL, {28'h0, enable_mask});
+    apb_check(REG_CTRL, {28'h0, enable_mask}, "CTRL written in mid-traffic");
+    apb_write(REG_ERROR, 32'hFFFF_FFFF);
+    apb_check(REG_ERROR, '0, "ERROR cleared in mid-traffic");
+    apb_write(REG_THRESH, 32'h0000_0101, 1'b1);
+    apb_write(REG_TRANS + 12'h004, 32'h0000_0123, 1'b1);
+    apb_write(REG_INIT + 12'h008, 32'h0000_0456, 1'b1);
+    for (int i = 0; i < 31; i++) apb_check(config_address(i), config_readback(i, config_memory[i]), "configuration after a refused write");
+    wait_traffic();
+    check_counters();
+
+    // Idle, where every counter is exact
+    drain();
+    for (int i = 0; i < 25; i++) begin
+      address = readonly_address(i);
+      apb_access(1'b1, REG_ERROR, '0, rdata, error, cut, waits);
+      if (error || cut) report_error($sformatf("ERROR write while idle: pslverr %0d cut %0d", error, cut));
+      if (waits < accepted_low) accepted_low = waits;
+      if (waits > accepted_high) accepted_high = waits;
+      readonly_write(address, 32'hFFFF_FFFF, waits);
+      if (waits < refused_low) refused_low = waits;
+      if (waits > refused_high) refused_high = waits;
+      apb_check(address, i == 0 ? 32'h1F : expected_count((i - 1) / 6, (i - 1) % 6), "read-only register written while idle");
+    end
+    $display("accepted writes: %0d to %0d wait states, refused read-only writes: %0d to %0d",
+             accepted_low, accepted_high, refused_low, refused_high);
+    if (refused_low < accepted_low || refused_high > accepted_high) report_error("refused read-only writes take other wait states than accepted writes");
+
+    apb_write(REG_THRESH, 32'h0000_0302);
+    apb_check(REG_THRESH, 32'h0000_0302, "THRESH written while idle");
+    apb_write(REG_TRANS + 12'h004, 32'h0000_0123);
+    apb_check(REG_TRANS + 12'h004, 32'h0000_0123, "TRANS(0,1) written while idle");
+    apb_write(REG_INIT + 12'h008, 32'h0000_0FED);
+    apb_check(REG_INIT + 12'h008, 32'hFFFF_FFED, "INIT(2) written while idle");
+
+    // The flag fails every access in the first cycle after presetn
+    for (int i = 0; i < 25; i++) begin
+      address = readonly_address(i);
+      pulse_presetn();
+      readonly_write(address, 32'hFFFF_FFFF, waits, 1'b1);
+      wait_core_ready();
+      apb_check(address, i == 0 ? 32'h1F : expected_count((i - 1) / 6, (i - 1) % 6), "read-only register written in the first cycle after presetn");
+    end
+    check_counters();
+  endtask
+
   task automatic test_dye256();
     power_on();
     full_width_records = 0;
@@ -1592,6 +1717,7 @@
       "both_resets": test_both_resets();
       "crossing": test_crossing();
       "apb": test_apb();
+      "readonly": test_readonly();
       "dye256": test_dye256();
       "saturate": test_saturate();
       "disable": test_disable();
