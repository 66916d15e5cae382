--- a/rtl/dlp_config_cdc.sv
+++ b/rtl/dlp_config_cdc.sv
@@ -23,7 +23,6 @@
   logic     request_synced;
   logic     acknowledge_synced;
   logic     take;
-  logic     counts_taken;          // the counters went into the hold in this handshake
   dlp_cfg_t cfg_clamped;
   dlp_cfg_t cfg_hold;
   logic [NUM_ERRORS-1:0][7:0] count_hold;
@@ -78,11 +77,14 @@
 
   assign take = !rst && request_synced && !acknowledge;
 
+  // The acknowledge falls only with the request, never in a core reset, so that each request is
+  // answered once. The set that it answered stays in cfg_latest through the reset and is valid again
+  // as soon as the reset ends.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (!request_synced) begin
       acknowledge <= 1'b0;
-    end else if (request_synced != acknowledge) begin
-      acknowledge <= request_synced;
+    end else if (take) begin
+      acknowledge <= 1'b1;
     end
   end
 
@@ -92,19 +94,9 @@
     end
   end
 
-  // The counters are held only at the first take of a handshake. A core reset clears the acknowledge while
-  // the request is still high, and the take that follows falls where the ring may be copying the hold.
-  // Neither register is reset for that reason, and counts_taken is cleared by the request's low phase.
+  // No reset, so that a core reset cannot change the hold while the ring copies it
   always_ff @(posedge clk) begin
-    if (!request_synced) begin
-      counts_taken <= 1'b0;
-    end else if (take) begin
-      counts_taken <= 1'b1;
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (take && !counts_taken) begin
+    if (take) begin
       count_hold <= error_count;
     end
   end
@@ -112,7 +104,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       cfg_valid <= 1'b0;
-    end else if (take) begin
+    end else if (take || acknowledge) begin
       cfg_valid <= 1'b1;
     end
   end
