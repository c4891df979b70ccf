Release 2.2: IRQ_STATUS and IRQ_ENABLE bit 6, APB_ERROR, set by every APB access that completes with an error.

--- a/rtl/fse_apb_regs.sv
+++ b/rtl/fse_apb_regs.sv
@@ -76,8 +76,10 @@
   logic [31:0] read_value;
   logic [31:0] write_value;
   logic [31:0] write_mask;
-  logic [5:0]  irq_status;
-  logic [5:0]  irq_enable;
+  logic [6:0]  irq_status;
+  logic [6:0]  irq_enable;
+  logic [6:0]  irq_events;
+  logic        apb_error;
   logic [15:0] frame_count;
   logic [15:0] underflow_count;
 
@@ -143,8 +145,8 @@
         ADDR_CTRL: read_value[0] = shadow.enable;
         ADDR_COMMIT: read_value[1:0] = {commit_queued, commit_pending};
         ADDR_STATUS: read_value[3:0] = {status_frame_busy, status_active_enable, status_locked, status_core_reset};
-        ADDR_IRQ_STATUS: read_value[5:0] = irq_status;
-        ADDR_IRQ_ENABLE: read_value[5:0] = irq_enable;
+        ADDR_IRQ_STATUS: read_value[6:0] = irq_status;
+        ADDR_IRQ_ENABLE: read_value[6:0] = irq_enable;
         ADDR_FRAME_COUNT: read_value[15:0] = frame_count;
         ADDR_UNDERFLOW_COUNT: read_value[15:0] = underflow_count;
         ADDR_FRAME_SIZE: begin
@@ -216,10 +218,13 @@
   end
 
   // Commit, interrupt and status
-  // An event arriving in the cycle of a clearing write wins, so no interrupt is lost.
+  // An event arriving in the cycle of a clearing write wins, so no interrupt is lost. APB_ERROR is
+  // set by any access that completes with an error, from the registered pslverr.
   // COMMIT reads back PENDING in bit 0, so the merged write value would commit again on a
   // write that leaves byte 0 unstrobed. Only a strobed 1 commits.
   assign commit = write && !ring_hit && (word == ADDR_COMMIT) && pstrb[0] && pwdata[0];
+  assign apb_error = psel && penable && pready && pslverr;
+  assign irq_events = {apb_error, status_update ? status_events : 6'b0};
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -229,11 +234,11 @@
       underflow_count <= '0;
     end else begin
       if (write && !ring_hit && (word == ADDR_IRQ_ENABLE))
-        irq_enable <= write_value[5:0];
+        irq_enable <= write_value[6:0];
       if (write && !ring_hit && (word == ADDR_IRQ_STATUS))
-        irq_status <= (irq_status & ~(pwdata[5:0] & write_mask[5:0])) | (status_update ? status_events : '0);
-      else if (status_update)
-        irq_status <= irq_status | status_events;
+        irq_status <= (irq_status & ~(pwdata[6:0] & write_mask[6:0])) | irq_events;
+      else
+        irq_status <= irq_status | irq_events;
       if (status_update) begin
         frame_count <= status_frame_count;
         underflow_count <= status_underflow_count;
