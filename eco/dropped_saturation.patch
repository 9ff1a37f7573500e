diff --git a/rtl/msdd_ingest.sv b/rtl/msdd_ingest.sv
index 59bbc78..22e21db 100644
--- a/rtl/msdd_ingest.sv
+++ b/rtl/msdd_ingest.sv
@@ -37,6 +37,7 @@ module msdd_ingest
   logic [1:0] drop_count;
   logic       push_seen;
   logic [1:0] drops_seen;
+  logic [16:0] dropped_sum;
 
   assign transfer = in_valid && in_ready;
   assign last_word = index == 8'(SYMBOLS - 1);
@@ -97,7 +98,10 @@ module msdd_ingest
 
   // Count bursts
   // The events are registered first to keep the counters' carry chains off
-  // the input port paths.
+  // the input port paths. The drop count saturates, because a faulty sender
+  // can wrap it between two reads.
+  assign dropped_sum = {1'b0, dropped} + 17'(drops_seen);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       push_seen <= 1'b0;
@@ -107,7 +111,7 @@ module msdd_ingest
     end else begin
       push_seen <= burst_push;
       drops_seen <= drop_count;
-      dropped <= dropped + 16'(drops_seen);
+      dropped <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
       if (push_seen)
         accepted <= accepted + 16'd1;
     end
