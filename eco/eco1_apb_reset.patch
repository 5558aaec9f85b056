APB front end around its own reset: ready_held resets low, so a setup
phase registered at the edge where the APB side leaves reset is served,
and a transfer that completes while the APB side is in reset is refused
with PSLVERR and zero read data.

--- a/rtl/elenc_apb_if.sv
+++ b/rtl/elenc_apb_if.sv
@@ -39,6 +39,7 @@
   logic complete_normal;
   logic complete_error;
   logic transfer_clk;
+  logic [31:0] read_data;
 
   // pin registers
   always_ff @(posedge clk) begin
@@ -80,8 +81,9 @@
   );
 
   // transfer decode
-  // A setup phase seen while PREADY is high belongs to a transfer that
-  // has already completed, such as one started during reset. A request
+  // A setup phase seen while ready_held is high belongs to a transfer
+  // that has already completed. One seen in reset is refused, since
+  // PREADY is high there, and the registers below stay reset. A request
   // already sent always waits for its acknowledge, because only the core
   // knows whether it took effect before a core reset.
   assign setup_seen      = select && !enable && !ready_held;
@@ -93,7 +95,7 @@
     if (!rst_n) begin
       pending    <= 1'b0;
       request    <= 1'b0;
-      ready_held <= 1'b1;
+      ready_held <= 1'b0;
       error_held <= 1'b0;
     end else begin
       if (complete_normal || complete_error) begin
@@ -113,18 +115,21 @@
     end
   end
 
-  // The reset output of the synchronizer acts at once on PREADY and
-  // PSLVERR, so they take their reset levels at the edge where the APB
-  // side enters reset.
+  // The reset output of the synchronizer acts at once on the outputs,
+  // so a transfer that completes while the APB side is in reset is
+  // refused with zero data from the edge where the reset starts.
   assign apb_pready  = ready_held || !rst_n;
-  assign apb_pslverr = error_held && rst_n;
+  assign apb_pslverr = error_held || !rst_n;
+  assign apb_prdata  = rst_n ? read_data : 32'd0;
 
-  // read data, zero for a failed transfer
+  // read data, zero for a failed transfer and in reset
   always_ff @(posedge clk) begin
-    if (complete_normal && !acknowledge_error) begin
-      apb_prdata <= acknowledge_read_data;
+    if (!rst_n) begin
+      read_data <= 32'd0;
+    end else if (complete_normal && !acknowledge_error) begin
+      read_data <= acknowledge_read_data;
     end else if (complete_normal || complete_error) begin
-      apb_prdata <= 32'd0;
+      read_data <= 32'd0;
     end
   end
 
