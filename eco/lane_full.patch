Release 1.2 RTL change. The level selector's gate reads a lane code at or above NUM_LANES as a full lane, and a new
assertion checks that a valid gate stage never holds one. Every assertion waits for the first reset, since the state
before it is arbitrary.

--- a/rtl/fse_bank.sv
+++ b/rtl/fse_bank.sv
@@ -30,6 +30,16 @@
   localparam int RANK_BITS = $clog2(READ_ENTRIES);
   localparam int COUNT_BITS = $clog2(READ_ENTRIES + 1);
 
+  // Checks enable
+  // The checks start at the first reset, since the state before it is arbitrary.
+  logic checks_on = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      checks_on <= 1'b1;
+    end
+  end
+
   logic [NUM_LANES-1:0]                     arrive;
   logic [NUM_LANES-1:0][7:0]                arrive_addr;
 
@@ -86,10 +96,10 @@
     assign arrive[lane] = first_hit || second_hit;
     assign arrive_addr[lane] = first_hit ? first.addr : second.addr;
 
-    assert property (@(posedge clk) disable iff (rst) !(first_hit && second_hit))
+    assert property (@(posedge clk) disable iff (rst || !checks_on) !(first_hit && second_hit))
       else $error("bank %0d: lane %0d sent two requests in one cycle", BANK_ID, lane);
 
-    assert property (@(posedge clk) disable iff (rst)
+    assert property (@(posedge clk) disable iff (rst || !checks_on)
                      !(arrive[lane] && queue_valid[lane][1] && !read_grant[lane]))
       else $error("bank %0d: request queue of lane %0d overflowed", BANK_ID, lane);
   end
@@ -264,21 +274,21 @@
   end
 
   // Checks
-  assert property (@(posedge clk) disable iff (rst) sram_ce == (write_grant || read_pop))
+  assert property (@(posedge clk) disable iff (rst || !checks_on) sram_ce == (write_grant || read_pop))
     else $error("bank %0d: SRAM enable differs from the grant", BANK_ID);
 
-  assert property (@(posedge clk) disable iff (rst) !(write_grant && read_pop) && (read_grant & (read_grant - 1'b1)) == '0)
+  assert property (@(posedge clk) disable iff (rst || !checks_on) !(write_grant && read_pop) && (read_grant & (read_grant - 1'b1)) == '0)
     else $error("bank %0d: more than one grant in a cycle", BANK_ID);
 
-  assert property (@(posedge clk) disable iff (rst) (|oldest) == head_present)
+  assert property (@(posedge clk) disable iff (rst || !checks_on) (|oldest) == head_present)
     else $error("bank %0d: queued reads but no oldest queue head", BANK_ID);
 
-  assert property (@(posedge clk) disable iff (rst) !(write_arrive && write_late))
+  assert property (@(posedge clk) disable iff (rst || !checks_on) !(write_arrive && write_late))
     else $error("bank %0d: fill write arrived while the previous one still waited", BANK_ID);
 
   // An urgent fill write that arrives in the grant cycle is contention too.
   for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_check
-    assert property (@(posedge clk) disable iff (rst)
+    assert property (@(posedge clk) disable iff (rst || !checks_on)
                      read_grant[lane] || (write_arrive && urgent)
                      || !$past(arrive == NUM_LANES'(1 << lane) && queue_valid == '0 && !write_pending && !rst))
       else $error("bank %0d: uncontended request of lane %0d was not granted the next cycle", BANK_ID, lane);
--- a/rtl/fse_clock_ctrl.sv
+++ b/rtl/fse_clock_ctrl.sv
@@ -31,6 +31,16 @@
   output logic quad_load_enable
 );
 
+  // Checks enable
+  // The checks start at the first reset, since the state before it is arbitrary.
+  logic checks_on = 1'b0;
+
+  always_ff @(posedge clk_core) begin
+    if (rst) begin
+      checks_on <= 1'b1;
+    end
+  end
+
   typedef enum logic [1:0] {
     IDLE,
     WAKE,
@@ -197,13 +207,13 @@
   end
 
   // Checks
-  capture_phase: assert property (@(posedge clk_core) disable iff (!locked) capture_enable |-> !phase[0])
+  capture_phase: assert property (@(posedge clk_core) disable iff (!locked || !checks_on) capture_enable |-> !phase[0])
     else $error("fill capture enabled outside the cycle after a clk_half edge");
 
-  quad_load_phase: assert property (@(posedge clk_core) disable iff (!locked) quad_load_enable |-> phase == 2'd2)
+  quad_load_phase: assert property (@(posedge clk_core) disable iff (!locked || !checks_on) quad_load_enable |-> phase == 2'd2)
     else $error("quad register load enabled outside the cycle before a clk_quarter edge");
 
-  ports_idle_when_closed: assert property (@(posedge clk_core) disable iff (rst || hold)
+  ports_idle_when_closed: assert property (@(posedge clk_core) disable iff (rst || hold || !checks_on)
       (state == IDLE) |-> !stream_valid && !fill_busy)
     else $error("clock gates closed while a port control is active");
 
--- a/rtl/fse_fill.sv
+++ b/rtl/fse_fill.sv
@@ -44,6 +44,16 @@
   output logic                        axi_error
 );
 
+  // Checks enable
+  // The checks start at the first reset, since the state before it is arbitrary.
+  logic checks_on = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      checks_on <= 1'b1;
+    end
+  end
+
   logic [NUM_STREAMS-1:0]      request_valid;
   logic [NUM_STREAMS-1:0][9:0] request_row;
   logic [NUM_STREAMS-1:0][5:0] request_margin;
@@ -326,7 +336,7 @@
   end
 
   // Checks
-  write_every_second_cycle: assert property (@(posedge clk) disable iff (rst) wr.valid |=> !wr.valid)
+  write_every_second_cycle: assert property (@(posedge clk) disable iff (rst || !checks_on) wr.valid |=> !wr.valid)
     else $error("fill capture fired in two consecutive core cycles");
 
   ports_low_in_reset: assert property (@(posedge clk) !port_enable |-> !axi_arvalid && !axi_rready)
--- a/rtl/fse_frame_seq.sv
+++ b/rtl/fse_frame_seq.sv
@@ -38,6 +38,16 @@
   output logic [15:0]                 underflow_count
 );
 
+  // Checks enable
+  // The checks start at the first reset, since the state before it is arbitrary.
+  logic checks_on = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      checks_on <= 1'b1;
+    end
+  end
+
   localparam int STAGES = 5;
   localparam logic [5:0] MARGIN_FULL = 6'd63;
 
@@ -416,7 +426,7 @@
   end
 
   // Checks
-  take_into_free_slot: assert property (@(posedge clk) disable iff (rst)
+  take_into_free_slot: assert property (@(posedge clk) disable iff (rst || !checks_on)
       take |-> slot[take_stream][take_row[1:0]].state == SLOT_FREE)
     else $error("fill took a row for a slot that is not free");
 
--- a/rtl/fse_lane.sv
+++ b/rtl/fse_lane.sv
@@ -26,6 +26,16 @@
   input  logic                  quad_ready
 );
 
+  // Checks enable
+  // The checks start at the first reset, since the state before it is arbitrary.
+  logic checks_on = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      checks_on <= 1'b1;
+    end
+  end
+
   localparam int NUM_SLOTS = 2 * NUM_PORTS;
   localparam int TEXEL_BITS = PIXEL_BITS;
   localparam int SLOT_BITS = 4 * TEXEL_BITS;
@@ -113,7 +123,7 @@
     if (LEVEL == 0) begin : g_base
       assign second_hit = ret[BANK_SECOND].valid && ret[BANK_SECOND].lane == 2'(LANE_ID);
 
-      assert property (@(posedge clk) disable iff (rst) !(first_hit && second_hit))
+      assert property (@(posedge clk) disable iff (rst || !checks_on) !(first_hit && second_hit))
         else $error("lane %0d: banks %0d and %0d returned on one port in one cycle",
                     LANE_ID, BANK_FIRST, BANK_SECOND);
     end else begin : g_coarse
@@ -310,15 +320,15 @@
 
   // Checks
   for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_check
-    assert property (@(posedge clk) disable iff (rst) !(slot_load[slot] && arrived[slot]))
+    assert property (@(posedge clk) disable iff (rst || !checks_on) !(slot_load[slot] && arrived[slot]))
       else $error("lane %0d: returned word dropped on slot %0d, which still holds an arrived word",
                   LANE_ID, slot);
   end
 
-  assert property (@(posedge clk) disable iff (rst) !(head_valid && head.ring == 2'd3))
+  assert property (@(posedge clk) disable iff (rst || !checks_on) !(head_valid && head.ring == 2'd3))
     else $error("lane %0d: descriptor with ring 3", LANE_ID);
 
-  assert property (@(posedge clk) disable iff (rst) !(quad_done && quad_count == 3'(QUAD_DEPTH) && !quad_pop))
+  assert property (@(posedge clk) disable iff (rst || !checks_on) !(quad_done && quad_count == 3'(QUAD_DEPTH) && !quad_pop))
     else $error("lane %0d: output FIFO overflowed", LANE_ID);
 
 endmodule
--- a/rtl/fse_level_sel.sv
+++ b/rtl/fse_level_sel.sv
@@ -381,7 +381,16 @@
                                     ready_row_next, ready_now, ready_after);
 
   // Gate
-  assign gate_pass = stage_valid[STAGES] && gate_ready && !lane_full[stage_lane[STAGES]];
+  // Lane codes past the last lane read as full, so that no pixel can pass to a lane that
+  // does not exist and the lookup has no index out of range.
+  logic [(1 << LANE_BITS)-1:0] gate_full;
+
+  always_comb begin
+    gate_full = '1;
+    gate_full[NUM_LANES-1:0] = lane_full;
+  end
+
+  assign gate_pass = stage_valid[STAGES] && gate_ready && !gate_full[stage_lane[STAGES]];
   assign enable = !stage_valid[STAGES] || gate_pass;
 
   logic first_passed;
@@ -501,15 +510,29 @@
     end
   end
 
+  // Checks
+  // They start at the first reset, since the state before it is arbitrary.
+  logic checks_on = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      checks_on <= 1'b1;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (rst || !checks_on)
+                   stage_valid[STAGES] |-> 32'(stage_lane[STAGES]) < NUM_LANES)
+    else $error("gate stage holds lane code %0d, past the last lane", stage_lane[STAGES]);
+
   // Walk order
-  assert property (@(posedge clk) disable iff (rst || frame_start)
+  assert property (@(posedge clk) disable iff (rst || frame_start || !checks_on)
                    walking && enable && !walk_row_last |=> walk_x == $past(walk_x) + 12'd1)
     else $error("walker skipped a pixel within a row");
-  assert property (@(posedge clk) disable iff (rst || frame_start)
+  assert property (@(posedge clk) disable iff (rst || frame_start || !checks_on)
                    walking && enable && walk_row_last |=> walk_x == 12'd0
                                                           && walk_row == $past(walk_row) + 12'd1)
     else $error("walker left a row out of raster order");
-  assert property (@(posedge clk) disable iff (rst || frame_start)
+  assert property (@(posedge clk) disable iff (rst || frame_start || !checks_on)
                    gate_pass |-> stage_y[STAGES] == walk_y)
     else $error("gate passed a pixel out of row order");
 
--- a/rtl/fse_level_sel_issue.sv
+++ b/rtl/fse_level_sel_issue.sv
@@ -26,6 +26,16 @@
   input  logic [23:0]      consume_slots
 );
 
+  // Checks enable
+  // The checks start at the first reset, since the state before it is arbitrary.
+  logic checks_on = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      checks_on <= 1'b1;
+    end
+  end
+
   localparam int POINTER_BITS = $clog2(DEPTH);
   localparam int COUNT_BITS = $clog2(DEPTH + 1);
   localparam int SLOTS = 2 * NUM_PORTS;
@@ -439,29 +449,29 @@
 
   // Checks
   for (genvar s = 0; s < SLOTS; s++) begin : g_check
-    assert property (@(posedge clk) disable iff (rst || frame_start)
+    assert property (@(posedge clk) disable iff (rst || frame_start || !checks_on)
                      request_slot[s] |-> references[s] == 5'd0)
       else $error("request to slot %0d while %0d waiting pixels still reference its word",
                   s, references[s]);
-    assert property (@(posedge clk) disable iff (rst || frame_start)
+    assert property (@(posedge clk) disable iff (rst || frame_start || !checks_on)
                      current_valid && current_needed[s%8] && current_hit[s%8]
                      && current.ring == 2'(s/8)
                      |-> tag_valid[s] && tag[s] == current_tag[s%8])
       else $error("pixel references slot %0d whose tag holds another word", s);
-    assert property (@(posedge clk) disable iff (rst || frame_start)
+    assert property (@(posedge clk) disable iff (rst || frame_start || !checks_on)
                      decrement[s] |-> references[s] != 5'd0 || increment[s])
       else $error("consume of slot %0d that no pixel references", s);
-    assert property (@(posedge clk) disable iff (rst || frame_start)
+    assert property (@(posedge clk) disable iff (rst || frame_start || !checks_on)
                      increment[s] |-> references[s] != 5'd31)
       else $error("reference count of slot %0d overflows", s);
     if ((s % 8) < 4) begin : g_port_check
-      assert property (@(posedge clk) disable iff (rst || frame_start)
+      assert property (@(posedge clk) disable iff (rst || frame_start || !checks_on)
                        request_slot[s] |-> !(outstanding[s^1] && tag[s^1][7] != current_tag[s%8][7]))
         else $error("two banks outstanding on base port %0d", s / 2);
     end
   end
 
-  assert property (@(posedge clk) disable iff (rst || frame_start) push |-> !full)
+  assert property (@(posedge clk) disable iff (rst || frame_start || !checks_on) push |-> !full)
     else $error("pixel queue overflow");
 
 endmodule
--- a/rtl/fse_packer.sv
+++ b/rtl/fse_packer.sv
@@ -32,6 +32,16 @@
   output logic                                  stream_valid
 );
 
+  // Checks enable
+  // The checks start at the first reset, since the state before it is arbitrary.
+  logic checks_on = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      checks_on <= 1'b1;
+    end
+  end
+
   localparam int LANE_BITS = (NUM_LANES > 2) ? 2 : 1;
 
   typedef struct packed {
@@ -273,10 +283,10 @@
   assign stream_valid = out_valid;
 
   // Checks
-  write_has_room: assert property (@(posedge clk_quarter) disable iff (rst) quad_reg_valid |-> !full[write_buffer])
+  write_has_room: assert property (@(posedge clk_quarter) disable iff (rst || !checks_on) quad_reg_valid |-> !full[write_buffer])
     else $error("quad register written into a full output buffer");
 
-  stream_holds: assert property (@(posedge clk_quarter) disable iff (rst)
+  stream_holds: assert property (@(posedge clk_quarter) disable iff (rst || !checks_on)
       pix_valid && !pix_ready |=> pix_valid && $stable(pix_data) && $stable(pix_sof) && $stable(pix_eol))
     else $error("pixel stream changed while pix_ready was low");
 
--- a/rtl/fse_top.sv
+++ b/rtl/fse_top.sv
@@ -394,6 +394,16 @@
   endfunction
   /* verilator lint_on UNUSEDSIGNAL */
 
+  // Checks enable
+  // The checks start at the first reset, since the state before it is arbitrary.
+  logic checks_on = 1'b0;
+
+  always_ff @(posedge clk_core) begin
+    if (rst) begin
+      checks_on <= 1'b1;
+    end
+  end
+
   // Checked four cycles after the request, looking back over the return window. The checks take
   // $past of the ports themselves and run on the ungated core clock, which the simulator samples
   // reliably. They stay off until the core reset is a known 0, so that a four-state run does not
@@ -401,7 +411,7 @@
   for (genvar b = 0; b < NUM_BANKS; b++) begin : g_return_check
     for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane_check
       /* verilator lint_off TICKCOUNT */
-      return_in_time: assert property (@(posedge clk_core) disable iff (rst !== 1'b0)
+      return_in_time: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !checks_on)
           single_request($past(req, 4), l, 5'(b)) && $past(pending[b], 5) == 2'b00
           && !write_to($past(wr, 4), 5'(b)) && !write_to($past(wr, 5), 5'(b)) && !write_to($past(wr, 6), 5'(b))
           && !write_to($past(wr, 7), 5'(b)) && !write_to($past(wr, 8), 5'(b)) && !write_to($past(wr, 9), 5'(b))
@@ -412,7 +422,7 @@
       /* verilator lint_on TICKCOUNT */
 
       if ((b % 6) < 2) begin : g_shared_port
-        no_port_collision: assert property (@(posedge clk_core) disable iff (rst !== 1'b0)
+        no_port_collision: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !checks_on)
             !(return_to(ret[b], 2'(l)) && return_to(ret[b + 2], 2'(l))))
           else $error("banks %0d and %0d returned to lane %0d in one cycle", b, b + 2, l);
       end
