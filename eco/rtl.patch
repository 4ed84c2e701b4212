--- a/rtl/top_capture.sv
+++ b/rtl/top_capture.sv
@@ -28,12 +28,19 @@
   logic [2:0]   lane_a;
   logic [2:0]   lane_b;
   logic         continuous;
+  logic [9:0]   post_words;
   logic         running;
   logic [10:0]  count;
   logic [9:0]   write_address;
   logic         arm;
   logic         trigger;
   logic         trigger_seen;
+  logic         post_active;
+  logic         post_wait;
+  logic [9:0]   post_remaining;
+  logic         post_start;
+  logic         post_end;
+  logic         stop;
   logic         take;
   logic [191:0] word;
   logic         word_valid;
@@ -52,8 +59,8 @@
   assign take    = running && word_valid;
   assign busy    = running;
 
-  assign ctrl   = {15'd0, running, 7'd0, continuous, 1'b0, lane_b, 1'b0, lane_a};
-  assign status = {6'd0, write_address, 3'd0, count, done, running};
+  assign ctrl   = {2'd0, post_words, 3'd0, running, 7'd0, continuous, 1'b0, lane_b, 1'b0, lane_a};
+  assign status = {6'd0, write_address, 2'd0, post_active, count, done, running};
 
   // ---------------------------------------------------------------------------
   // Control
@@ -72,6 +79,52 @@
     end
   end
 
+  // A trigger write leaves the post-trigger words alone, also once the
+  // capture has stopped, so the count that was used can still be read.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      post_words <= '0;
+    end else if (ctrl_write && (arm || (!running && !wdata[17]))) begin
+      post_words <= wdata[29:20];
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Post-trigger count
+  // ---------------------------------------------------------------------------
+  // The first word written from the trigger's cycle on is the trigger word,
+  // which is not counted; post_wait is set while it is still to come. A
+  // second trigger during the count stops the capture at once. With no
+  // post-trigger words the capture stops as the trigger is seen.
+  assign post_start = trigger_seen && running && !post_active && (post_words != 10'd0);
+  assign post_end   = post_active && take && !post_wait && (post_remaining == 10'd1);
+
+  assign stop = (trigger_seen && (post_active || (post_words == 10'd0)))
+             || post_end
+             || (take && !continuous && (write_address == 10'd1023));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      post_active    <= 1'b0;
+      post_wait      <= 1'b0;
+      post_remaining <= '0;
+    end else if (arm || stop) begin
+      post_active    <= 1'b0;
+      post_wait      <= 1'b0;
+      post_remaining <= '0;
+    end else if (post_start) begin
+      post_active    <= 1'b1;
+      post_wait      <= !take;
+      post_remaining <= post_words;
+    end else if (post_active && take) begin
+      if (post_wait) begin
+        post_wait <= 1'b0;
+      end else begin
+        post_remaining <= post_remaining - 10'd1;
+      end
+    end
+  end
+
   // The word register runs one cycle behind the bus, so the stop waits one
   // cycle after the trigger and the word of the trigger's cycle is kept.
   always_ff @(posedge clk) begin
@@ -95,7 +148,7 @@
           count <= count + 11'd1;
         end
       end
-      if (trigger_seen || (take && !continuous && (write_address == 10'd1023))) begin
+      if (stop) begin
         running <= 1'b0;
         done    <= 1'b1;
       end else if (done_clear) begin
