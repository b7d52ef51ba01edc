diff --git a/rtl/ctp_handshake.sv b/rtl/ctp_handshake.sv
index 50aede4..a7dc237 100644
--- a/rtl/ctp_handshake.sv
+++ b/rtl/ctp_handshake.sv
@@ -50,10 +50,14 @@ module ctp_handshake (
   assign apply       = first_load || second_load || idle_load;
 
   // Flags toward the ring clock come straight from flops, so that the
-  // synchronizer there never samples a decoding glitch.
+  // synchronizer there never samples a decoding glitch. A core reset holds
+  // busy at the request as the core sees it, because a core that still sees
+  // the request takes it again after the reset, and a short low pulse could
+  // end the ring side's wait early. A load owed for a request that is
+  // already low is dropped, so busy then falls.
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
-      busy     <= 1'b0;
+      busy     <= request_seen;
       complete <= 1'b0;
     end else begin
       busy     <= request_seen || state != IDLE;
diff --git a/rtl/ctp_ring_top.sv b/rtl/ctp_ring_top.sv
index f4a9b35..830891f 100644
--- a/rtl/ctp_ring_top.sv
+++ b/rtl/ctp_ring_top.sv
@@ -30,10 +30,15 @@ module ctp_ring_top
   // core, a ring cycle later, so the copy never meets the last shift. It
   // stays high until the core's busy flag answers, and shifts wait for that
   // flag too, so a short request or a ring reset cannot let a shift in
-  // between the core's two loads.
-  logic request_first;
-  logic busy_seen;
-  logic complete_seen;
+  // between the core's two loads. Once done is high the core has both
+  // loads, so the second register lets the request go, and a request raised
+  // again in Released never reaches the core. The core is then idle long
+  // before the release, and a core reset there starts no load.
+  logic       request_first;
+  logic [2:0] request_history;
+  logic       request_past;
+  logic       busy_seen;
+  logic       complete_seen;
 
   ctp_sync #(
     .WIDTH (2)
@@ -44,21 +49,27 @@ module ctp_ring_top
     .q       ({busy_seen, complete_seen})
   );
 
-  // Done rises only while the loader still holds the request, and is held
-  // through a core reset until the request is low and the core has no load
-  // left
+  // The first request register at the last three ring edges, so that done
+  // falls at the fourth edge after the one that samples ring_update low
+  assign request_past = request_first || request_history != '0;
+
+  // Done rises only while the loader still holds the request. It falls once
+  // ring_update has been low for five edges, this one included, and the
+  // core has no load left.
   always_ff @(posedge ring_clk) begin
     if (!ring_reset_n) begin
-      request_first <= 1'b0;
-      request       <= 1'b0;
-      ring_done     <= 1'b0;
+      request_first   <= 1'b0;
+      request_history <= '0;
+      request         <= 1'b0;
+      ring_done       <= 1'b0;
     end else begin
-      request_first <= ring_update;
-      request       <= request_first || request && !busy_seen;
+      request_first   <= ring_update;
+      request_history <= {request_history[1:0], request_first};
+      request         <= request_first && !ring_done || request && !busy_seen;
 
       if (complete_seen && request_first) begin
         ring_done <= 1'b1;
-      end else if (!request && !busy_seen) begin
+      end else if (!ring_update && !request_past && !request && !busy_seen) begin
         ring_done <= 1'b0;
       end
     end
