--- a/rtl/ppc_chunk_requests.sv
+++ b/rtl/ppc_chunk_requests.sv
@@ -1,7 +1,7 @@
 // Every chk_req pulse adds one pending request for its partition, and pending requests leave on the creq
 // port one at a time, round-robin over the partitions that have one. The output register is reloaded in
 // the cycle it transfers, so a request can leave every cycle. The router learns of each transfer a cycle
-// later, which is still before the first beat of the answering chunk can reach its head register.
+// later, in the first cycle in which a beat of the answering chunk may transfer on the port.
 
 module ppc_chunk_requests (
   input  logic       clk,
--- a/rtl/ppc_chunk_router.sv
+++ b/rtl/ppc_chunk_router.sv
@@ -1,8 +1,9 @@
 // The chunk router takes the chunk stream through a two-entry register slice, so chunk_tready and every
 // input are registers, and steers the head beat by its tdest to that partition's boundary register. A beat
 // moves only while its partition holds a credit (eight after reset, one back per chk_credit), so a beat
-// without credit waits at the head and blocks the stream. A beat for a partition with no outstanding
-// request is taken off the stream, dropped and reported, and uses no credit.
+// without credit waits at the head and blocks the stream. Each beat is judged as it transfers on the port:
+// a beat for a partition with no outstanding request is dropped there and reported, never enters the slice
+// and uses no credit.
 
 module ppc_chunk_router (
   input  logic             clk,
@@ -38,6 +39,8 @@
   logic            skid_last;
   logic            skid_valid_next;
   logic            accept;
+  logic            take;
+  logic            port_drop;
   logic            head_free;
   logic            send;
   logic            drop;
@@ -46,11 +49,32 @@
   logic [3:0][1:0] outstanding;
   logic [3:0]      has_credit;
   logic [3:0]      has_request;
+  logic [3:0][1:0] held_last;
+  logic [3:0]      port_request;
   logic [3:0]      send_to;
   logic [3:0]      request_to;
   logic [3:0]      last_to;
 
+  // Port decision
+  // A partition's requests are counted from the cycle after their creq transfer, the cycle that request_sent
+  // reports, less the chunk_tlast beats taken for it. Those are the beats passed on, which the outstanding
+  // count already takes off, and the ones still held in the slice.
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      held_last[p] = 2'(head_valid && head_dest == 2'(p) && head_last)
+                   + 2'(skid_valid && skid_dest == 2'(p) && skid_last);
+      port_request[p] = outstanding[p] != held_last[p] || request_to[p];
+    end
+  end
+
+  assign accept = chunk_tvalid && chunk_tready;
+  assign take = accept && port_request[chunk_tdest];
+  assign port_drop = accept && !port_request[chunk_tdest];
+
   // Head decision
+  // A beat in the slice was judged at the port, so its partition still has an outstanding request and drop
+  // never rises (asserted below). The head keeps the check, so that the enables of the slice and the
+  // boundary registers stay as they were laid out before the port decision.
   always_comb begin
     for (int p = 0; p < 4; p++) begin
       has_credit[p] = credit[p] != 4'd0;
@@ -66,8 +90,8 @@
   assign head_free = !head_valid || send || drop;
 
   // Input register slice
-  assign accept = chunk_tvalid && chunk_tready;
-  assign skid_valid_next = !head_free && (skid_valid || accept);
+  // A dropped beat may be written into a free entry's data, which stays invalid.
+  assign skid_valid_next = !head_free && (skid_valid || take);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -76,7 +100,7 @@
       chunk_tready <= 1'b0;
     end else begin
       if (head_free) begin
-        head_valid <= skid_valid || accept;
+        head_valid <= skid_valid || take;
       end
       skid_valid <= skid_valid_next;
       chunk_tready <= !skid_valid_next;
@@ -121,7 +145,7 @@
     end else begin
       chk_valid <= send_to;
       for (int p = 0; p < 4; p++) begin
-        beat_dropped[p] <= drop && head_dest == 2'(p);
+        beat_dropped[p] <= port_drop && chunk_tdest == 2'(p);
       end
     end
   end
@@ -145,7 +169,11 @@
         else $error("partition %0d returned more chunk credits than it was given", p);
       assert ((rst_n && (outstanding[p] > 2'd2)) !== 1'b1)
         else $error("partition %0d has more than two chunk requests outstanding", p);
+      assert ((rst_n && (held_last[p] > outstanding[p])) !== 1'b1)
+        else $error("partition %0d has more chunk_tlast beats in the slice than outstanding requests", p);
     end
+    assert ((rst_n && drop) !== 1'b1)
+      else $error("a beat judged at the port reached the head without an outstanding request");
   end
 
 endmodule
