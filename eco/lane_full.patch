diff -ru a/rtl/fse_bank.sv b/rtl/fse_bank.sv
--- a/rtl/fse_bank.sv	2026-12-25 03:15:08.204685915 +0000
+++ b/rtl/fse_bank.sv	2026-12-25 03:15:15.904692424 +0000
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
diff -ru a/rtl/fse_level_sel.sv b/rtl/fse_level_sel.sv
--- a/rtl/fse_level_sel.sv	2026-12-25 03:15:08.204941086 +0000
+++ b/rtl/fse_level_sel.sv	2026-12-25 03:15:08.339283374 +0000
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
@@ -501,6 +510,20 @@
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
   assert property (@(posedge clk) disable iff (rst || frame_start)
                    walking && enable && !walk_row_last |=> walk_x == $past(walk_x) + 12'd1)
