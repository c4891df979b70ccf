Deliberate test bug: the idle beat enable of the port fixes in the wrong divider phase, which the assertion idle_beat_phase must catch.

--- a/rtl/fse_clock_ctrl.sv
+++ b/rtl/fse_clock_ctrl.sv
@@ -124,7 +124,7 @@
     capture_enable <= !phase_next[0] && phase[0] && !half_closed;
     quad_load_enable <= (phase_next == 2'd2);
     quad_early_enable <= (phase_next == 2'd1);
-    half_closed <= gate_closed && phase_next[0];
+    half_closed <= gate_closed && !phase_next[0];
   end
 
   fse_clock_gate u_gate_core (
