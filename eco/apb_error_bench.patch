Release 2.2 bench: APB_ERROR in IRQ_STATUS and IRQ_ENABLE bit 6, from unmapped accesses, through irq, W1C and both resets, and read-back masks of 0x7F.

--- a/tb/fse_tb.sv
+++ b/tb/fse_tb.sv
@@ -373,7 +373,7 @@
     #(random_range(random_state, 0, 300) * 0.01);
     rst_core_n = 1;
     wait_bits(REG_STATUS, 32'h3, 32'h2, 20, "phase lock and core reset release");
-    clear_irq(32'h3F);
+    clear_irq(32'h7F);
   endtask
 
   // A release on a rising clk_apb edge is moved 10 ps later. On the edge the synchronizer's first
@@ -544,7 +544,7 @@
     for (int f = 0; f < num_frames; f++) begin
       program_group(f);
       commit();
-      clear_irq(32'h3F);
+      clear_irq(32'h7F);
       start_frame();
       finish_frame(100000);
       if (f >= 2) begin
@@ -626,10 +626,10 @@
     finish_frame();
     if (u_axi.error_beats_sent != 3)
       fail($sformatf("%0d error beats sent", u_axi.error_beats_sent));
-    expect_bits(REG_IRQ_STATUS, 32'h3F, (32'h1 << IRQ_AXI_ERROR) | (32'h1 << IRQ_COMMIT_TAKEN), "AXI_ERROR");
+    expect_bits(REG_IRQ_STATUS, 32'h7F, (32'h1 << IRQ_AXI_ERROR) | (32'h1 << IRQ_COMMIT_TAKEN), "AXI_ERROR");
     if (irq !== 1'b1)
       fail("irq low with AXI_ERROR enabled");
-    clear_irq(32'h3F);
+    clear_irq(32'h7F);
     #(30.0);
     if (irq !== 1'b0)
       fail("irq high after AXI_ERROR was cleared");
@@ -668,7 +668,7 @@
     u_sink.ready_off = 0;
     finish_frame();
     expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_FRAME_OVERRUN, 32'h1 << IRQ_FRAME_OVERRUN, "FRAME_OVERRUN");
-    clear_irq(32'h3F);
+    clear_irq(32'h7F);
 
     // Frame 1 takes the mid-frame commit
     #(800.0);
@@ -676,7 +676,7 @@
     finish_frame();
     expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_COMMIT_TAKEN, 32'h1 << IRQ_COMMIT_TAKEN, "COMMIT_TAKEN");
     expect_bits(REG_COMMIT, 32'h3, 32'h0, "COMMIT after the frame start");
-    clear_irq(32'h3F);
+    clear_irq(32'h7F);
 
     // Two commits in blanking: the second is queued for frame 3
     #(1500.0);
@@ -696,7 +696,7 @@
 
     // A commit with ENABLE at 0 is taken and no frame runs
     read_register(REG_FRAME_COUNT, count);
-    clear_irq(32'h3F);
+    clear_irq(32'h7F);
     program_group(4);
     commit();
     #(300.0);
@@ -720,10 +720,12 @@
     logic [31:0] masks[0:63];
     logic [31:0] data;
     logic [31:0] value;
+    logic [31:0] apb_error;
+    apb_error = 32'h1 << IRQ_APB_ERROR;
     for (int i = 0; i < 64; i++)
       masks[i] = 32'h0;
     masks[REG_CTRL[11:2]] = 32'h1;
-    masks[REG_IRQ_ENABLE[11:2]] = 32'h3F;
+    masks[REG_IRQ_ENABLE[11:2]] = 32'h7F;
     masks[REG_FRAME_SIZE[11:2]] = 32'h0FFF0FFF;
     masks[REG_GAZE[11:2]] = 32'h0FFF0FFF;
     masks[REG_FOVEA_RADIUS_SQ[11:2]] = 32'h01FFFFFF;
@@ -756,11 +758,83 @@
       else if (address != REG_ID && address != REG_STATUS && data != 0)
         fail($sformatf("0x%03x reads 0x%08x after reset", address, data));
     end
+
+    // APB_ERROR from the map's unmapped reads, cleared only by a 1 in bit 6 under pstrb[0]
+    expect_bits(REG_IRQ_STATUS, 32'h7F, apb_error, "APB_ERROR after the map's unmapped reads");
+    u_apb.write(REG_IRQ_STATUS, ~apb_error);
+    u_apb.write(REG_IRQ_STATUS, apb_error, 4'hE);
+    expect_bits(REG_IRQ_STATUS, 32'h7F, apb_error, "APB_ERROR after writes that leave bit 6 or byte 0 out");
+    u_apb.write(REG_IRQ_STATUS, apb_error, 4'h1);
+    expect_bits(REG_IRQ_STATUS, 32'h7F, 32'h0, "APB_ERROR after W1C");
+    expect_bits(REG_IRQ_STATUS, 32'h7F, 32'h0, "APB_ERROR after mapped reads");
+
+    // Unmapped reads and writes, each alone
     u_apb.read(12'hFFC, data, 1);
     if (data != 0)
       fail("unmapped read returned data");
+    expect_bits(REG_IRQ_STATUS, 32'h7F, apb_error, "APB_ERROR after an unmapped read");
+    clear_irq(apb_error);
     u_apb.write(12'h030, 32'hFFFFFFFF, 4'hF, 1);
+    expect_bits(REG_IRQ_STATUS, 32'h7F, apb_error, "APB_ERROR after an unmapped write");
+    clear_irq(apb_error);
     u_apb.write(12'h064, 32'hFFFFFFFF, 4'hF, 1);
+    expect_bits(REG_IRQ_STATUS, 32'h7F, apb_error, "APB_ERROR after an unmapped write in a ring block");
+
+    // irq from APB_ERROR follows its enable
+    u_apb.write(REG_IRQ_ENABLE, 32'h3F);
+    if (irq !== 1'b0)
+      fail("irq high with APB_ERROR set but not enabled");
+    u_apb.write(REG_IRQ_ENABLE, apb_error);
+    if (irq !== 1'b1)
+      fail("irq low with APB_ERROR set and enabled");
+    u_apb.write(REG_IRQ_ENABLE, 32'h0);
+    if (irq !== 1'b0)
+      fail("irq high after the APB_ERROR enable was cleared");
+    u_apb.write(REG_IRQ_ENABLE, apb_error);
+    clear_irq(apb_error);
+    if (irq !== 1'b0)
+      fail("irq high after APB_ERROR was cleared");
+    u_apb.read(12'h030, data, 1);
+    if (irq !== 1'b1)
+      fail("irq low after an unmapped read with APB_ERROR enabled");
+    u_apb.write(REG_IRQ_STATUS, 32'hFFFFFFFF, 4'hE);
+    if (irq !== 1'b1)
+      fail("irq fell on an IRQ_STATUS write without pstrb[0]");
+
+    // The core reset alone keeps APB_ERROR and its enable
+    assert_core_reset();
+    #(80.0);
+    if (irq !== 1'b1)
+      fail("irq fell with APB_ERROR during rst_core_n");
+    release_core_reset();
+    wait_bits(REG_STATUS, 32'h1 << STATUS_CORE_RESET, 32'h0, 20, "core reset release");
+    expect_bits(REG_IRQ_STATUS, 32'h7F, apb_error, "APB_ERROR after rst_core_n");
+    expect_bits(REG_IRQ_ENABLE, 32'h7F, apb_error, "APB_ERROR enable after rst_core_n");
+    if (irq !== 1'b1)
+      fail("irq low with APB_ERROR after rst_core_n");
+
+    // The APB reset clears both bits
+    apb_reset(80.0);
+    u_apb.read(REG_IRQ_ENABLE, data, 0, 1);
+    expect_one_wait("IRQ_ENABLE read right after rst_apb_n");
+    if (data != 0)
+      fail($sformatf("IRQ_ENABLE 0x%08x after rst_apb_n, APB_ERROR enable kept", data));
+    expect_bits(REG_IRQ_STATUS, 32'h7F, 32'h0, "APB_ERROR after rst_apb_n");
+    if (irq !== 1'b0)
+      fail("irq high after rst_apb_n");
+
+    // Unmapped accesses held by the reset synchronizer complete with an error and set APB_ERROR
+    apb_reset(80.0);
+    u_apb.read(12'h030, data, 1, 1);
+    expect_one_wait("unmapped read right after rst_apb_n");
+    if (data != 0)
+      fail("unmapped read right after rst_apb_n returned data");
+    expect_bits(REG_IRQ_STATUS, 32'h7F, apb_error, "APB_ERROR after an unmapped read held by rst_apb_n");
+    apb_reset(80.0);
+    u_apb.write(12'hFFC, 32'hFFFFFFFF, 4'hF, 1, 1);
+    expect_one_wait("unmapped write right after rst_apb_n");
+    expect_bits(REG_IRQ_STATUS, 32'h7F, apb_error, "APB_ERROR after an unmapped write held by rst_apb_n");
+    clear_irq(apb_error);
 
     // Every writable field, then strobes and the ignored address bits
     for (int i = 0; i < 64; i++) begin
@@ -781,8 +855,9 @@
     u_apb.write(REG_FRAME_COUNT, 32'hFFFF);
     u_apb.expect_read(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
     u_apb.expect_read(REG_FRAME_COUNT, 32'h0, 32'hFFFFFFFF, "FRAME_COUNT after a write");
+    expect_bits(REG_IRQ_STATUS, 32'h7F, 32'h0, "APB_ERROR after mapped writes and reads");
     u_apb.write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
-    u_apb.expect_read(REG_IRQ_ENABLE, 32'h3F, 32'hFFFFFFFF, "IRQ_ENABLE");
+    u_apb.expect_read(REG_IRQ_ENABLE, 32'h7F, 32'hFFFFFFFF, "IRQ_ENABLE with APB_ERROR");
     if (irq !== 1'b0)
       fail("irq high with IRQ_STATUS clear");
 
@@ -799,15 +874,15 @@
     wait_bits(REG_STATUS, 32'hF, 32'hE, 10, "STATUS in a frame");
     vsync_pulse();
     finish_frame();
-    expect_bits(REG_IRQ_STATUS, 32'h31, 32'h30, "FRAME_OVERRUN and COMMIT_TAKEN");
+    expect_bits(REG_IRQ_STATUS, 32'h71, 32'h30, "FRAME_OVERRUN and COMMIT_TAKEN");
     if (irq !== 1'b1)
       fail("irq low with enabled status bits");
     u_apb.write(REG_IRQ_ENABLE, 32'h0);
     #(30.0);
     if (irq !== 1'b0)
       fail("irq high with IRQ_ENABLE clear");
-    clear_irq(32'h3F);
-    expect_bits(REG_IRQ_STATUS, 32'h3F, 32'h0, "IRQ_STATUS after W1C");
+    clear_irq(32'h7F);
+    expect_bits(REG_IRQ_STATUS, 32'h7F, 32'h0, "IRQ_STATUS after W1C");
     u_axi.latency_min = 6;
     u_axi.latency_max = 30;
     expect_bits(REG_FRAME_COUNT, 32'hFFFF, 32'h1, "FRAME_COUNT");
@@ -904,7 +979,7 @@
   task automatic test_resets();
     logic [31:0] data;
     power_on_reset(80.0);
-    u_apb.write(REG_IRQ_ENABLE, 32'h3F);
+    u_apb.write(REG_IRQ_ENABLE, 32'h7F);
     program_group(0);
     commit();
 
@@ -973,7 +1048,7 @@
     u_clock.set_phase(int'(seed % 4));
     power_on_reset(100.0);
     #(2000.0);
-    clear_irq(32'h3F);
+    clear_irq(32'h7F);
     #(1000.0);
     expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_PHASE_MISMATCH, 32'h0, "PHASE_MISMATCH with a steady div_sync");
     program_group(0);
@@ -1000,7 +1075,7 @@
     u_clock.shift(int'(random_range(random_state, 1, 3)));
     #(500.0);
     expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_PHASE_MISMATCH, 32'h1 << IRQ_PHASE_MISMATCH, "PHASE_MISMATCH after a shift");
-    clear_irq(32'h3F);
+    clear_irq(32'h7F);
     start_frame();
     finish_frame();
 
@@ -1009,7 +1084,7 @@
     u_clock.skip_pulse();
     #(500.0);
     expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_PHASE_MISMATCH, 32'h1 << IRQ_PHASE_MISMATCH, "PHASE_MISMATCH after a missing pulse");
-    clear_irq(32'h3F);
+    clear_irq(32'h7F);
     start_frame();
     finish_frame();
 
@@ -1022,7 +1097,7 @@
     #(500.0);
     expect_bits(REG_STATUS, 32'h1 << STATUS_PHASE_LOCKED, 32'h1 << STATUS_PHASE_LOCKED, "PHASE_LOCKED after div_sync resumed");
     expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_PHASE_MISMATCH, 32'h1 << IRQ_PHASE_MISMATCH, "PHASE_MISMATCH after div_sync stopped");
-    clear_irq(32'h3F);
+    clear_irq(32'h7F);
 
     // A shift during a core reset
     #(500.0);
--- a/tb/fse_tb_pkg.sv
+++ b/tb/fse_tb_pkg.sv
@@ -31,6 +31,7 @@
   localparam int IRQ_PHASE_MISMATCH = 3;
   localparam int IRQ_COMMIT_TAKEN = 4;
   localparam int IRQ_FRAME_OVERRUN = 5;
+  localparam int IRQ_APB_ERROR = 6;
 
   // Word kinds of the case files
   localparam logic [3:0] CFG_WRITE = 4'h1;
