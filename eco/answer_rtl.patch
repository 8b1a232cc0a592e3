diff -ruN a/rtl/pcdm_apb_regs.sv b/rtl/pcdm_apb_regs.sv
--- a/rtl/pcdm_apb_regs.sv	2026-12-24 02:56:33.082518615 +0000
+++ b/rtl/pcdm_apb_regs.sv	2026-12-24 02:57:15.201763397 +0000
@@ -452,6 +452,8 @@
   end
 
   // APB answer
+  // An answer taken before IN_RESET arrived is the one given, since the
+  // registers that it updated keep the update.
   always_comb begin
     apb_pready = 1'b0;
     apb_pslverr = 1'b0;
@@ -461,13 +463,13 @@
         apb_pready = 1'b1;
         apb_pslverr = !known;
         apb_prdata = local_read_data;
-      end else if (in_reset_synced) begin
-        apb_pready = 1'b1;
-        apb_pslverr = 1'b1;
       end else if (access_done) begin
         apb_pready = 1'b1;
         apb_pslverr = access_error;
         apb_prdata = access_read_data;
+      end else if (in_reset_synced) begin
+        apb_pready = 1'b1;
+        apb_pslverr = 1'b1;
       end
     end
   end
diff -ruN a/rtl/pcdm_core_regs.sv b/rtl/pcdm_core_regs.sv
--- a/rtl/pcdm_core_regs.sv	2026-12-24 02:56:33.088908862 +0000
+++ b/rtl/pcdm_core_regs.sv	2026-12-24 03:14:15.330577434 +0000
@@ -250,8 +250,6 @@
       seen_low <= 1'b0;
       core_in_reset <= 1'b1;
       acknowledge <= 1'b0;
-      response_error <= 1'b0;
-      response_data <= 64'd0;
       op <= OP_NOP;
       address <= 8'd0;
       data <= 64'd0;
@@ -295,11 +293,8 @@
             state <= STORE_WAIT;
           end else begin
             acknowledge <= 1'b1;
-            response_error <= refused;
             state <= ANSWER;
           end
-          // The store answer replaces this in STORE_WAIT
-          response_data <= read_data;
         end
 
         STORE_WAIT: begin
@@ -307,8 +302,6 @@
             state <= IDLE;
           end else if (store_done) begin
             acknowledge <= 1'b1;
-            response_error <= 1'b0;
-            response_data <= store_rdata;
             state <= ANSWER;
           end
         end
@@ -327,6 +320,32 @@
     end
   end
 
+  // Answer
+  // No reset, because the pclk side can take the answer after a core reset
+  // has started, before it sees IN_RESET. The answer stays as executed until
+  // the next request executes.
+  always_ff @(posedge clk) begin
+    case (state)
+      EXECUTE: begin
+        if (!withdrawn && !store_operation) begin
+          response_error <= refused;
+        end
+        // The store answer replaces this in STORE_WAIT
+        response_data <= read_data;
+      end
+
+      STORE_WAIT: begin
+        if (!withdrawn && store_done) begin
+          response_error <= 1'b0;
+          response_data <= store_rdata;
+        end
+      end
+
+      default: begin
+      end
+    endcase
+  end
+
   // Store access
   assign store_request = (state == STORE_WAIT) && request_synced;
   assign store_write = (op == OP_STORE_WRITE);
