diff -ruN a/rtl/pcdm_core_regs.sv b/rtl/pcdm_core_regs.sv
--- a/rtl/pcdm_core_regs.sv	2026-12-22 20:32:41.417447689 +0000
+++ b/rtl/pcdm_core_regs.sv	2026-12-22 20:32:48.599904656 +0000
@@ -120,6 +120,7 @@
   // In-use set
   logic [15:0] partition_codebooks;
   logic [15:0] partition_codebooks_q;
+  logic [15:0] launched;
   logic [15:0] in_use;
 
   always_comb begin
@@ -140,9 +141,12 @@
   // taken from its own registers. An arming lands there a cycle after its
   // request, when no other request can execute. The others arrive one cycle
   // late, which is safe because a codebook reaches them only after it was
-  // selected or armed.
+  // selected or armed. A started block's codebook leaves the selection or
+  // the arming in the cycle after its start, and its lane shows it two
+  // cycles after the start, so the registered set has it from the third
+  // cycle on; the launched set covers the first three.
   always_comb begin
-    in_use = partition_codebooks_q;
+    in_use = partition_codebooks_q | launched;
     in_use[select] = 1'b1;
     if (armed) begin
       in_use[arm_codebook] = 1'b1;
@@ -409,6 +413,33 @@
     count_high_plus_one <= block_count_plus_two[31:16] + 16'd1;
   end
 
+  // Launched codebooks
+  // The codebook of each block started in the last three cycles, taken from
+  // next_codebook as the block starts and aged with the registered block
+  // starts, which the core reset clears.
+  logic [3:0] launched_codebook;
+  logic [3:0] launched_codebook_before;
+  logic [3:0] launched_codebook_earlier;
+
+  always_ff @(posedge clk) begin
+    launched_codebook <= next_codebook;
+    launched_codebook_before <= launched_codebook;
+    launched_codebook_earlier <= launched_codebook_before;
+  end
+
+  always_comb begin
+    launched = 16'd0;
+    if (started) begin
+      launched[launched_codebook] = 1'b1;
+    end
+    if (started_before) begin
+      launched[launched_codebook_before] = 1'b1;
+    end
+    if (started_earlier) begin
+      launched[launched_codebook_earlier] = 1'b1;
+    end
+  end
+
   // Arming distance
   // The distance from the armed block number to the lagging count takes
   // two cycles, low half in PREPARE and high half in DISTANCE, and is
diff -ruN a/rtl/pcdm_distributor_lane.sv b/rtl/pcdm_distributor_lane.sv
--- a/rtl/pcdm_distributor_lane.sv	2026-12-22 20:32:41.417645761 +0000
+++ b/rtl/pcdm_distributor_lane.sv	2026-12-22 20:32:48.600075727 +0000
@@ -256,9 +256,17 @@
   assign q_cb = {2{out_codebook}};
 
   // Codebooks held here, for the in-use check
-  // A block's first word is kept in the set for four cycles after it was
-  // written, to cover the time before the partition shows it in st_cb_tags.
+  // A block's first word is kept in the set for four cycles after the cycle
+  // in which it is driven out, to cover the time before the partition shows
+  // it in st_cb_tags. The set then holds the block from its job to the
+  // partition with no gap, a one-word block too, whose job and FIFO entry
+  // are gone in the cycle that its word is driven out.
+  logic        send_start;
+  logic [3:0]  send_codebook;
   logic [15:0] sent [4];
+
+  assign send_start = bypass ? word_start : fifo_start[read_pointer];
+  assign send_codebook = bypass ? word_codebook : fifo_codebook[read_pointer];
   logic [15:0] waiting;
   logic [2:0]  distance [6];
 
@@ -290,10 +298,8 @@
       end
     end else begin
       sent[0] <= 16'd0;
-      for (int k = 0; k < 2; k++) begin
-        if (q_valid[k] && q_sob[k]) begin
-          sent[0][q_cb[k]] <= 1'b1;
-        end
+      if (drain && send_start) begin
+        sent[0][send_codebook] <= 1'b1;
       end
       for (int k = 1; k < 4; k++) begin
         sent[k] <= sent[k - 1];
