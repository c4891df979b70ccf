Fixes of the AXI4 read port and the pixel stream: read IDs outstanding from the AR handshake, AXI_ERROR for beats taken while the half gate is closed and for error captures at a stop, the stream assertion disabled by the port reset, and an output ring of two quads a word that the core side fills at up to two quads a quarter cycle.

--- a/rtl/fse_clock_ctrl.sv
+++ b/rtl/fse_clock_ctrl.sv
@@ -28,7 +28,9 @@
   output logic frame_overrun,
   output logic frame_busy,
   output logic capture_enable,
-  output logic quad_load_enable
+  output logic quad_load_enable,
+  output logic quad_early_enable,
+  output logic half_closed
 );
 
   // Checks enable
@@ -53,6 +55,7 @@
   logic [1:0] phase;
   logic [1:0] phase_next;
   logic       domain_on;
+  logic       gate_closed;
   logic       gate_core_en;
   logic       gate_half_en;
   logic       gate_quarter_en;
@@ -108,12 +111,20 @@
   // sees a steady value through the low phase before it.
   assign domain_on = (state != IDLE) || rst || hold;
 
+  // Scan forces every gate open.
+  assign gate_closed = !domain_on && !scan_mode;
+
+  // half_closed marks each half edge that the closed gate holds back. The fill capture follows
+  // only a half edge that the gate passed, so a beat left in the fill registers at a stop is not
+  // taken again at the wake.
   always_ff @(posedge clk_core) begin
     gate_core_en <= domain_on;
     gate_half_en <= domain_on && phase_next[0];
     gate_quarter_en <= domain_on && (phase_next == 2'd3);
-    capture_enable <= !phase_next[0];
+    capture_enable <= !phase_next[0] && phase[0] && !half_closed;
     quad_load_enable <= (phase_next == 2'd2);
+    quad_early_enable <= (phase_next == 2'd1);
+    half_closed <= gate_closed && phase_next[0];
   end
 
   fse_clock_gate u_gate_core (
@@ -210,9 +221,15 @@
   capture_phase: assert property (@(posedge clk_core) disable iff (!locked || !checks_on) capture_enable |-> !phase[0])
     else $error("fill capture enabled outside the cycle after a clk_half edge");
 
+  idle_beat_phase: assert property (@(posedge clk_core) disable iff (!locked || !checks_on) half_closed |-> phase[0])
+    else $error("idle beat capture enabled outside the cycle before a clk_half edge");
+
   quad_load_phase: assert property (@(posedge clk_core) disable iff (!locked || !checks_on) quad_load_enable |-> phase == 2'd2)
     else $error("quad register load enabled outside the cycle before a clk_quarter edge");
 
+  quad_early_phase: assert property (@(posedge clk_core) disable iff (!locked || !checks_on) quad_early_enable |-> phase == 2'd1)
+    else $error("early quad pop enabled outside the second cycle before a clk_quarter edge");
+
   ports_idle_when_closed: assert property (@(posedge clk_core) disable iff (rst || hold || !checks_on)
       (state == IDLE) |-> !stream_valid && !fill_busy)
     else $error("clock gates closed while a port control is active");
--- a/rtl/fse_fill.sv
+++ b/rtl/fse_fill.sv
@@ -8,10 +8,12 @@
 (
   input  logic                        clk_half,
   input  logic                        clk,
+  input  logic                        clk_core,
   input  logic                        rst,
   input  logic                        rst_core_n,
   input  logic                        scan_mode,
   input  logic                        capture_enable,
+  input  logic                        half_closed,
   /* verilator lint_off UNUSEDSIGNAL */
   input  cfg_t                        cfg,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -92,6 +94,8 @@
   logic [7:0]                  stream_beat;
   fill_wr_t                    half_wr;
   logic                        half_error;
+  logic                        captured_error;
+  logic                        idle_beat;
 
   // Fetch requests from the core, sampled on clk_half
   always_ff @(posedge clk_half) begin
@@ -285,10 +289,10 @@
       rready <= 1'b1;
       half_wr.valid <= accept && known_id;
       half_error <= accept && (!known_id || axi_rresp != 2'b00);
-      if (take_valid) begin
-        outstanding[take_stream] <= 1'b1;
+      if (take_valid)
         row_low[take_stream] <= take_row[1:0];
-      end
+      if (axi_arvalid && axi_arready)
+        outstanding[axi_arid[2:0]] <= 1'b1;
       if (accept && known_id) begin
         half_wr.data <= axi_rdata;
         half_wr.last <= axi_rlast;
@@ -314,7 +318,7 @@
   end
 
   assign fill_busy = (outstanding != '0) || (request_valid != '0) || take_valid || select_valid || product_valid || ar_valid
-                     || half_wr.valid || half_error;
+                     || half_wr.valid;
 
   // Core capture
   // Enabled in the core cycle right after each clk_half edge, so the crossing is a single
@@ -322,10 +326,8 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       wr <= '0;
-      axi_error <= 1'b0;
     end else begin
       wr.valid <= capture_enable && half_wr.valid;
-      axi_error <= capture_enable && half_error;
       if (capture_enable) begin
         wr.bank <= half_wr.bank;
         wr.addr <= half_wr.addr;
@@ -335,6 +337,24 @@
     end
   end
 
+  // Error events
+  // Both are on the always-on clock, so an error reaches the status after the gates close too.
+  // idle_beat samples the R handshake only at the half edges that the closed gate holds back,
+  // where its clk_half inputs have held for two core cycles, so it takes a two-cycle multicycle path.
+  // It reads rready and not the port, so that no path runs from rst_core_n through the port
+  // enable: the fabric's port is in reset with ours and then holds axi_rvalid low.
+  always_ff @(posedge clk_core) begin
+    if (rst) begin
+      captured_error <= 1'b0;
+      idle_beat <= 1'b0;
+    end else begin
+      captured_error <= capture_enable && half_error;
+      idle_beat <= half_closed && axi_rvalid && rready;
+    end
+  end
+
+  assign axi_error = captured_error || idle_beat;
+
   // Checks
   write_every_second_cycle: assert property (@(posedge clk) disable iff (rst || !checks_on) wr.valid |=> !wr.valid)
     else $error("fill capture fired in two consecutive core cycles");
--- a/rtl/fse_packer.sv
+++ b/rtl/fse_packer.sv
@@ -1,7 +1,8 @@
 // Output packer: collects quads from the lanes in run order and streams them on clk_quarter.
-// The core side pops lane (run mod NUM_LANES) for four quads per run and loads the quad register
-// on the core edge just before a clk_quarter edge. The quarter side writes each quad into one of
-// two 64 x 256 macros and streams a macro once it holds 64 quads or the frame's last quad.
+// The core side pops up to two quads per quarter period, in the two core cycles before a
+// clk_quarter edge, into a two-entry quad register. The quarter side pairs the quads into
+// 256-bit words, writes one word per edge into a ring over both 64 x 256 macros and streams each
+// word as soon as it is written, once the frame has 64 quads or its last quad buffered.
 module fse_packer
   import fse_pkg::*;
 #(
@@ -12,6 +13,7 @@
   input  logic                                  rst,
   input  logic                                  rst_core_n,
   input  logic                                  scan_mode,
+  input  logic                                  quad_early_enable,
   input  logic                                  quad_load_enable,
   input  logic                                  frame_start,
   /* verilator lint_off UNUSEDSIGNAL */
@@ -43,6 +45,8 @@
   end
 
   localparam int LANE_BITS = (NUM_LANES > 2) ? 2 : 1;
+  localparam int START_WORDS = 32;
+  localparam int OUT_DEPTH = 4;
 
   typedef struct packed {
     logic                 last;
@@ -61,38 +65,52 @@
   logic [11:0]          row;
   logic [9:0]           last_x;
   logic [11:0]          last_row;
+  logic                 pop_enable;
   logic                 pop;
   logic                 lane_valid;
   logic [QUAD_BITS-1:0] lane_data;
-  logic                 quad_reg_valid;
-  quad_t                quad_reg;
+  quad_t                lane_entry;
+  logic [1:0]           quad_count;
+  quad_t [1:0]          quad_reg;
 
-  // Quarter side
+  // Ring
   logic                 port_enable;
+  logic [7:0]           write_pointer;
+  logic [7:0]           read_pointer;
+  logic [7:0]           used;
+  logic [7:0]           used_next;
   logic                 room;
-  logic [1:0]           full;
-  logic [1:0][6:0]      count;
-  logic                 write_buffer;
-  logic [5:0]           write_address;
-  logic                 read_buffer;
-  logic [5:0]           read_address;
+  logic                 held_valid;
+  quad_t                held;
+  quad_t                word_low;
+  quad_t                word_high;
+  logic                 write;
+  logic                 word_last;
+  logic                 tail_written;
+  logic                 streaming;
+  logic                 start;
   logic                 issue;
   logic                 read_pending;
-  logic                 read_pending_buffer;
-  logic                 accept;
-  logic                 out_free;
-  logic                 out_valid_next;
-  logic                 skid_valid_next;
-  logic                 out_valid;
-  quad_t                out_entry;
-  logic                 skid_valid;
-  quad_t                skid_entry;
-  quad_t                read_entry;
+  logic                 read_pending_macro;
   logic [1:0]           macro_ce;
   logic [1:0]           macro_we;
   logic [1:0][5:0]      macro_addr;
   logic [1:0][255:0]    macro_rdata;
   logic [255:0]         macro_wdata;
+  quad_t                read_low;
+  quad_t                read_high;
+
+  // Output FIFO
+  logic [2:0]           out_count;
+  quad_t [OUT_DEPTH-1:0] out_entry;
+  logic                 out_valid;
+  logic                 accept;
+  logic [2:0]           kept;
+  logic [2:0]           out_count_next;
+
+  // Ring check offsets
+  logic [6:0]           write_offset;
+  logic [6:0]           read_offset;
 
   // Run order
   always_comb begin
@@ -106,11 +124,12 @@
     end
   end
 
-  assign pop = quad_load_enable && active && room && lane_valid;
+  assign pop_enable = (quad_early_enable || quad_load_enable) && active && room;
+  assign pop = pop_enable && lane_valid;
 
   always_comb begin
     for (int l = 0; l < NUM_LANES; l++)
-      quad_ready[l] = quad_load_enable && active && room && (run_lane == LANE_BITS'(l));
+      quad_ready[l] = pop_enable && (run_lane == LANE_BITS'(l));
   end
 
   always_ff @(posedge clk) begin
@@ -146,76 +165,102 @@
   end
 
   // Quad register
-  // Loaded only when the quarter side will take it at the next clk_quarter edge, then held for
-  // the four core cycles of that edge's period.
+  // Filled in the two core cycles before a clk_quarter edge and held through the edge, so the
+  // crossing is a single core cycle from its last load. The early cycle restarts the count.
+  assign lane_entry.data = lane_data;
+  assign lane_entry.sof = (quad_x == '0) && (row == '0);
+  assign lane_entry.eol = (quad_x == last_x);
+  assign lane_entry.last = (quad_x == last_x) && (row == last_row);
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      quad_reg_valid <= 1'b0;
+      quad_count <= '0;
       quad_reg <= '0;
+    end else if (quad_early_enable) begin
+      quad_count <= {1'b0, pop};
+      if (pop)
+        quad_reg[0] <= lane_entry;
     end else if (quad_load_enable) begin
-      quad_reg_valid <= pop;
-      if (pop) begin
-        quad_reg.data <= lane_data;
-        quad_reg.sof <= (quad_x == '0) && (row == '0);
-        quad_reg.eol <= (quad_x == last_x);
-        quad_reg.last <= (quad_x == last_x) && (row == last_row);
-      end
+      quad_count <= quad_count + 2'(pop);
+      if (pop && quad_count == 2'd0)
+        quad_reg[0] <= lane_entry;
+      if (pop && quad_count == 2'd1)
+        quad_reg[1] <= lane_entry;
     end
   end
 
-  // Ping-pong buffers, write side
-  assign room = !full[write_buffer];
-
-  // Read side: a read is issued only when the output and skid registers can hold its word even
-  // if pix_ready stays low, because the macro's data is valid for one quarter cycle only.
-  assign accept = out_valid && pix_ready;
-  assign out_free = !out_valid || accept;
-  assign out_valid_next = out_free ? (skid_valid || read_pending) : 1'b1;
-  assign skid_valid_next = out_free ? (skid_valid && read_pending) : (skid_valid || read_pending);
-  assign issue = full[read_buffer] && !(out_valid_next && skid_valid_next);
+  // Ring occupancy
+  // Word w is at address w[6:1] of macro w[0]. The core side pops only while a word is free,
+  // which covers the one word that this period's quads can complete at the next edge. The flag
+  // is registered because it reaches the lanes' FIFOs within one core cycle.
+  assign used = write_pointer - read_pointer;
+  assign used_next = used + 8'(write) - 8'(issue);
+
+  // Word pairing
+  // An even quad waits in the held register for its partner. A frame has an even number of
+  // quads (its width is a multiple of 16), so its last quad is the upper half of a word.
+  assign word_low = held_valid ? held : quad_reg[0];
+  assign word_high = held_valid ? quad_reg[0] : quad_reg[1];
+  assign write = held_valid ? (quad_count != 2'd0) : (quad_count == 2'd2);
+  assign word_last = word_high.last;
+  assign macro_wdata = {(256 - 2 * ENTRY_BITS)'(0), word_high, word_low};
+
+  // Read issue
+  // A read is issued only when the FIFO can take a full word at the next edge even if pix_ready
+  // stays low, because the macro's data is valid for one quarter cycle only. The writer has
+  // the macro when both want it, and the reader then waits one slot.
+  assign start = streaming || (write && (used == 8'(START_WORDS - 1) || word_last));
+  assign issue = start && (read_pointer != write_pointer) && !(write && write_pointer[0] == read_pointer[0])
+                 && (out_count_next <= 3'(OUT_DEPTH - 2));
 
   always_ff @(posedge clk_quarter) begin
     if (rst) begin
-      full <= '0;
-      count <= '0;
-      write_buffer <= 1'b0;
-      write_address <= '0;
-      read_buffer <= 1'b0;
-      read_address <= '0;
+      write_pointer <= '0;
+      read_pointer <= '0;
+      room <= 1'b1;
+      held_valid <= 1'b0;
+      held <= '0;
+      tail_written <= 1'b0;
+      streaming <= 1'b0;
       read_pending <= 1'b0;
-      read_pending_buffer <= 1'b0;
+      read_pending_macro <= 1'b0;
     end else begin
-      if (quad_reg_valid) begin
-        if (write_address == 6'd63 || quad_reg.last) begin
-          full[write_buffer] <= 1'b1;
-          count[write_buffer] <= 7'(write_address) + 7'd1;
-          write_buffer <= !write_buffer;
-          write_address <= '0;
-        end else begin
-          write_address <= write_address + 6'd1;
-        end
+      room <= (used_next != 8'd128);
+      if (write)
+        write_pointer <= write_pointer + 8'd1;
+
+      if (held_valid) begin
+        if (quad_count == 2'd2)
+          held <= quad_reg[1];
+        else if (write)
+          held_valid <= 1'b0;
+      end else if (quad_count == 2'd1) begin
+        held_valid <= 1'b1;
+        held <= quad_reg[0];
       end
+
       read_pending <= issue;
-      read_pending_buffer <= read_buffer;
-      if (issue) begin
-        if (7'(read_address) + 7'd1 == count[read_buffer]) begin
-          full[read_buffer] <= 1'b0;
-          read_buffer <= !read_buffer;
-          read_address <= '0;
-        end else begin
-          read_address <= read_address + 6'd1;
-        end
+      read_pending_macro <= read_pointer[0];
+      if (issue)
+        read_pointer <= read_pointer + 8'd1;
+
+      if (issue && tail_written && read_pointer + 8'd1 == write_pointer) begin
+        tail_written <= 1'b0;
+        streaming <= 1'b0;
+      end else begin
+        if (write && word_last)
+          tail_written <= 1'b1;
+        if (start)
+          streaming <= 1'b1;
       end
     end
   end
 
-  assign macro_wdata = 256'(quad_reg);
-
   always_comb begin
-    for (int b = 0; b < 2; b++) begin
-      macro_we[b] = quad_reg_valid && (write_buffer == 1'(b));
-      macro_ce[b] = macro_we[b] || (issue && read_buffer == 1'(b));
-      macro_addr[b] = macro_we[b] ? write_address : read_address;
+    for (int m = 0; m < 2; m++) begin
+      macro_we[m] = write && (write_pointer[0] == 1'(m));
+      macro_ce[m] = macro_we[m] || (issue && read_pointer[0] == 1'(m));
+      macro_addr[m] = macro_we[m] ? write_pointer[6:1] : read_pointer[6:1];
     end
   end
 
@@ -237,31 +282,33 @@
     .rdata(macro_rdata[1])
   );
 
-  assign read_entry = macro_rdata[read_pending_buffer][ENTRY_BITS-1:0];
+  assign read_low = macro_rdata[read_pending_macro][ENTRY_BITS-1:0];
+  assign read_high = macro_rdata[read_pending_macro][2*ENTRY_BITS-1:ENTRY_BITS];
+
+  // Output FIFO
+  // Entry 0 is the port register. Entries shift down on a transfer and a read word is appended
+  // behind what is kept.
+  assign out_valid = (out_count != '0);
+  assign accept = out_valid && pix_ready;
+  assign kept = out_count - 3'(accept);
+  assign out_count_next = kept + (read_pending ? 3'd2 : 3'd0);
 
-  // Output and skid registers
   always_ff @(posedge clk_quarter) begin
     if (rst) begin
-      out_valid <= 1'b0;
+      out_count <= '0;
       out_entry <= '0;
-      skid_valid <= 1'b0;
-      skid_entry <= '0;
       done_toggle <= 1'b0;
     end else begin
-      if (accept && out_entry.last)
+      if (accept && out_entry[0].last)
         done_toggle <= !done_toggle;
-      out_valid <= out_valid_next;
-      skid_valid <= skid_valid_next;
-      if (out_free) begin
-        if (skid_valid) begin
-          out_entry <= skid_entry;
-          if (read_pending)
-            skid_entry <= read_entry;
-        end else if (read_pending) begin
-          out_entry <= read_entry;
-        end
-      end else if (read_pending) begin
-        skid_entry <= read_entry;
+      out_count <= out_count_next;
+      for (int i = 0; i < OUT_DEPTH; i++) begin
+        if (read_pending && 3'(i) == kept)
+          out_entry[i] <= read_low;
+        else if (read_pending && 3'(i) == kept + 3'd1)
+          out_entry[i] <= read_high;
+        else if (accept && i < OUT_DEPTH - 1)
+          out_entry[i] <= out_entry[i + 1];
       end
     end
   end
@@ -277,16 +324,37 @@
   );
 
   assign pix_valid = out_valid && port_enable;
-  assign pix_data = out_entry.data;
-  assign pix_sof = out_entry.sof;
-  assign pix_eol = out_entry.eol;
+  assign pix_data = out_entry[0].data;
+  assign pix_sof = out_entry[0].sof;
+  assign pix_eol = out_entry[0].eol;
   assign stream_valid = out_valid;
 
   // Checks
-  write_has_room: assert property (@(posedge clk_quarter) disable iff (rst || !checks_on) quad_reg_valid |-> !full[write_buffer])
-    else $error("quad register written into a full output buffer");
+  assign write_offset = {macro_addr[macro_we[1]], macro_we[1]} - read_pointer[6:0];
+  assign read_offset = {macro_addr[read_pointer[0]], read_pointer[0]} - read_pointer[6:0];
+
+  write_has_room: assert property (@(posedge clk_quarter) disable iff (rst || !checks_on) write |-> used != 8'd128)
+    else $error("word written into a full output ring");
 
-  stream_holds: assert property (@(posedge clk_quarter) disable iff (rst || !checks_on)
+  no_overwrite: assert property (@(posedge clk_quarter) disable iff (rst || !checks_on)
+      write |-> {1'b0, write_offset} >= used)
+    else $error("output ring word overwritten before it was read");
+
+  no_unwritten_read: assert property (@(posedge clk_quarter) disable iff (rst || !checks_on)
+      issue |-> {1'b0, read_offset} < used)
+    else $error("output ring word read before it was written");
+
+  one_write_per_slot: assert property (@(posedge clk_quarter) disable iff (rst || !checks_on)
+      !(macro_we[0] && macro_we[1]) && !(issue && macro_we[read_pointer[0]]))
+    else $error("output macro written twice or read and written in one slot");
+
+  fifo_in_bounds: assert property (@(posedge clk_quarter) disable iff (rst || !checks_on)
+      out_count_next <= 3'(OUT_DEPTH))
+    else $error("output FIFO overflowed");
+
+  // The port reset drops pix_valid at once and rst follows only at the next core edge, so the
+  // stream check is also disabled while the port reset is asserted.
+  stream_holds: assert property (@(posedge clk_quarter) disable iff (rst || !port_enable || !checks_on)
       pix_valid && !pix_ready |=> pix_valid && $stable(pix_data) && $stable(pix_sof) && $stable(pix_eol))
     else $error("pixel stream changed while pix_ready was low");
 
--- a/rtl/fse_top.sv
+++ b/rtl/fse_top.sv
@@ -70,6 +70,8 @@
   logic frame_busy;
   logic capture_enable;
   logic quad_load_enable;
+  logic quad_early_enable;
+  logic half_closed;
 
   // Configuration and status
   logic        rst_apb;
@@ -152,7 +154,9 @@
     .frame_overrun(frame_overrun),
     .frame_busy(frame_busy),
     .capture_enable(capture_enable),
-    .quad_load_enable(quad_load_enable)
+    .quad_load_enable(quad_load_enable),
+    .quad_early_enable(quad_early_enable),
+    .half_closed(half_closed)
   );
 
   fse_apb_regs u_apb_regs (
@@ -242,10 +246,12 @@
   fse_fill u_fill (
     .clk_half(clk_half),
     .clk(clk),
+    .clk_core(clk_core),
     .rst(rst),
     .rst_core_n(rst_core_n),
     .scan_mode(scan_mode),
     .capture_enable(capture_enable),
+    .half_closed(half_closed),
     .cfg(cfg),
     .fetch_valid(fetch_valid),
     .fetch_row(fetch_row),
@@ -345,6 +351,7 @@
     .rst(rst),
     .rst_core_n(rst_core_n),
     .scan_mode(scan_mode),
+    .quad_early_enable(quad_early_enable),
     .quad_load_enable(quad_load_enable),
     .frame_start(frame_start),
     .cfg(cfg),
