--- a/rtl/ucix_job_table.sv
+++ b/rtl/ucix_job_table.sv
@@ -32,6 +32,7 @@
     logic        status_pending;
     logic        xfer_apply;
     logic        xfer_armed;
+    logic [4:0]  rearm_count;
     logic        status_answer;
     logic [23:0] status_quiet;
 
@@ -161,13 +162,24 @@
         end
     end
 
-    // A ring reset of one or two ring cycles can end here before the ring node
-    // drops its request, so after a ring reset the request is taken only once
-    // the node has been seen to drop it.
+    // After a ring reset the request is taken again 24 table cycles after the
+    // core's copy of the reset ends. The node runs on for two ring cycles and
+    // clears its request on the third ring edge after the pin falls, and a
+    // clear cannot be told from a request that was 0 already, so the wait is
+    // fixed. It ends at least 24.8 ns after the pin falls, and the clear is
+    // seen here within 16.8 ns.
+    always_ff @(posedge table_clk) begin
+        if (ring_reset) begin
+            rearm_count <= 5'd0;
+        end else if (!xfer_armed) begin
+            rearm_count <= rearm_count + 5'd1;
+        end
+    end
+
     always_ff @(posedge table_clk) begin
         if (ring_reset) begin
             xfer_armed <= 1'b0;
-        end else if (!xfer_request_sync) begin
+        end else if (rearm_count == 5'd23) begin
             xfer_armed <= 1'b1;
         end
     end
@@ -188,7 +200,7 @@
     // node is still taking in, so the withdrawal is shifted through
     // status_quiet and no snapshot is taken until it has left, 25 table cycles
     // later, when the node has seen the cleared value. A shift register, unlike
-    // a counter, also leaves no unknown state after power-on.
+    // a counter, holds no unknown value after a power-on reset of 24 cycles.
     always_ff @(posedge table_clk) begin
         status_quiet <= {status_quiet[22:0], rst & ring_reset & status_ack};
     end
--- a/rtl/ucix_ring_node.sv
+++ b/rtl/ucix_ring_node.sv
@@ -213,7 +213,7 @@
     end
 
     // the request returns to 0 in reset, which the core never takes for a
-    // write because it ignores the request while it sees the ring reset
+    // write because it waits until the clear has crossed
     always_ff @(posedge frame_clk) begin
         if (rst) begin
             xfer_request <= 1'b0;
