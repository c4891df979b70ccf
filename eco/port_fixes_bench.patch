Bench tests for the port fixes: AXI_ERROR from a read beat in vertical blanking, from beats of an ID whose next AR is held off and from beats at the first half edges after the core reset release, core resets in each cycle of a quarter period with a quad waiting, no gap on the stream in the typical frame with slow reads, and a frame end that waits for an AR held off past the last quad.

--- a/tb/fse_tb.sv
+++ b/tb/fse_tb.sv
@@ -536,9 +536,170 @@
     $display("FIGURE blank_end_ns %0d", longint'($floor(blank_end)));
   endtask
 
+  // Register writes of a program that the bench makes up, kept as one more group of the case
+  task automatic add_register(input int group, input logic [11:0] offset, input logic [31:0] value);
+    group_offset[group].push_back(offset);
+    group_data[group].push_back(value);
+    group_regs[group][offset[11:2]] = value;
+    if (group >= num_groups)
+      num_groups = group + 1;
+  endtask
+
+  task automatic add_ring(input int group, input int ring, input logic [31:0] origin, input logic [31:0] size,
+                          input logic [39:0] base, input logic [39:0] coarse, input logic [31:0] pitch,
+                          input logic [31:0] band_start, input logic [31:0] band_scale);
+    logic [11:0] block;
+    block = RING_BASE + 12'(64 * ring);
+    add_register(group, block + 12'h00, origin);
+    add_register(group, block + 12'h04, size);
+    add_register(group, block + 12'h08, {base[31:12], 12'h000});
+    add_register(group, block + 12'h0C, {24'h0, base[39:32]});
+    add_register(group, block + 12'h10, {coarse[31:12], 12'h000});
+    add_register(group, block + 12'h14, {24'h0, coarse[39:32]});
+    add_register(group, block + 12'h18, pitch);
+    add_register(group, block + 12'h1C, band_start);
+    add_register(group, block + 12'h20, band_scale);
+  endtask
+
+  // Quarter cycles between the frame's first and last quad in which no quad was taken
+  function automatic longint stream_gaps();
+    return (u_sink.last_cycle - u_sink.first_cycle) / 4 - longint'(u_sink.frame_quads[u_sink.frame] - 1);
+  endfunction
+
+  // After the last beat of a burst on ID 0, arready is held low for 20 half cycles and one more
+  // beat of ID 0 is taken at the k-th of them, before the next AR of ID 0 can complete
+  task automatic early_beat(input int k, output bit found);
+    int edges;
+    int sent;
+    found = 0;
+    for (int i = 0; i < 1000 && !found; i++) begin
+      @(posedge clk_core);
+      found = half_edge && u_axi.rvalid && u_axi.sample_rready && u_axi.rid == 4'd0 && u_axi.rlast;
+    end
+    if (!found)
+      return;
+
+    u_axi.hold_arready = 1;
+    u_axi.grant_next = 0;
+    sent = u_axi.stray_beats_sent;
+    edges = 0;
+    while (edges < 20) begin
+      // The beat is armed after this edge's handshakes, so the last beat itself is never taken for it
+      if (edges == k - 1) begin
+        #(0.01);
+        u_axi.stray_id = 0;
+      end
+      @(posedge clk_core);
+      while (!half_edge)
+        @(posedge clk_core);
+      edges++;
+    end
+    u_axi.hold_arready = 0;
+    if (u_axi.stray_beats_sent != sent + 1)
+      fail($sformatf("beat of ID 0 %0d half cycles after its burst not sent", k));
+
+    // irq carries AXI_ERROR alone here
+    for (int i = 0; i < 400 && irq !== 1'b1; i++)
+      @(posedge clk_core);
+    if (irq !== 1'b1)
+      fail($sformatf("no AXI_ERROR for a beat of ID 0 taken %0d half cycles after its burst, before its next AR", k));
+    clear_irq(32'h1 << IRQ_AXI_ERROR);
+  endtask
+
+  // Handshakes of one watched AR
+  bit watch_on = 0;
+  logic [3:0] watch_id;
+  logic [39:0] watch_address;
+  int watch_handshakes = 0;
+
+  always @(posedge clk_core) begin
+    if (watch_on && half_edge && rst_core_n === 1'b1 && u_axi.sample_arvalid && axi_arready
+        && u_axi.sample_arid == watch_id && u_axi.sample_araddr == watch_address)
+      watch_handshakes++;
+  end
+
+  // Row of a stream's image that an AR reads
+  function automatic int ar_row(input int id, input logic [39:0] address);
+    return int'((longint'(address) - longint'(u_axi.streams[id].address)) / u_axi.streams[id].pitch_bytes);
+  endfunction
+
+  // The frame's last quads leave while an AR for a fovea base row that no output row reads
+  // waits for arready. Every other AR is granted one half cycle after it appears.
+  task automatic held_last_read(input int recorded, input int first_row);
+    bit held;
+    bit done_early;
+    logic [31:0] data;
+    u_axi.hold_arready = 1;
+    u_axi.grant_next = 0;
+    u_sink.expect_frame(recorded);
+    launch_frame(1, frame_seed[0]);
+    held = 0;
+    for (int i = 0; i < 100000 && !held; i++) begin
+      @(negedge clk_core);
+      #(0.001);
+      if (u_axi.sample_arvalid && !axi_arready && !u_axi.grant_next) begin
+        if (u_axi.sample_arid == 4'd0 && ar_row(0, u_axi.sample_araddr) >= first_row)
+          held = 1;
+        else
+          u_axi.grant_next = 1;
+      end
+    end
+    if (!held) begin
+      fail($sformatf("no AR for row %0d or later of stream 0", first_row));
+      u_axi.hold_arready = 0;
+      return;
+    end
+    watch_id = u_axi.sample_arid;
+    watch_address = u_axi.sample_araddr;
+    watch_handshakes = 0;
+    watch_on = 1;
+    $display("%0.3f ns: AR of ID %0d row %0d held, quad %0d", $realtime, watch_id, ar_row(0, watch_address), u_sink.quad);
+
+    // Last quad taken with the AR still waiting
+    wait_frame_done(20000);
+    #(3000.0);
+    if (axi_arvalid !== 1'b1 || axi_araddr !== watch_address || axi_arid !== watch_id)
+      fail($sformatf("held AR changed before arready: arvalid %b arid %0d araddr 0x%010x", axi_arvalid, axi_arid, axi_araddr));
+    expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_FRAME_DONE, 32'h0, "FRAME_DONE with an AR waiting for arready");
+    expect_bits(REG_STATUS, 32'h1 << STATUS_FRAME_BUSY, 32'h1 << STATUS_FRAME_BUSY, "FRAME_BUSY with an AR waiting for arready");
+
+    // Slow data after the release, so that the frame end can be seen to wait for the last beat
+    u_axi.latency_min = 1500;
+    u_axi.latency_max = 1500;
+    u_axi.hold_arready = 0;
+    done_early = 0;
+    for (int i = 0; i < 400; i++) begin
+      bit pending;
+      pending = u_axi.outstanding() != 0 || u_axi.sample_arvalid;
+      read_register(REG_IRQ_STATUS, data);
+      if (data[IRQ_FRAME_DONE]) begin
+        done_early = pending;
+        break;
+      end
+    end
+    if (done_early)
+      fail("FRAME_DONE while a read was still pending");
+    finish_frame();
+    watch_on = 0;
+    if (watch_handshakes != 1)
+      fail($sformatf("%0d AR handshakes for the held AR", watch_handshakes));
+    expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_AXI_ERROR, 32'h0, "AXI_ERROR after the held AR");
+    u_axi.latency_min = 2;
+    u_axi.latency_max = 2;
+
+    // The next frame, pixel for pixel
+    u_sink.expect_frame(recorded);
+    launch_frame(1, frame_seed[0]);
+    finish_frame();
+  endtask
+
   task automatic test_gaze();
     int unsigned rate;
     string what;
+    int recorded;
+    logic [31:0] gazes[2];
+    longint gaps;
+    logic [31:0] underflow;
     throughput_settings();
     power_on_reset(100.0);
     for (int f = 0; f < num_frames; f++) begin
@@ -558,6 +719,38 @@
         expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_UNDERFLOW, 32'h0, "UNDERFLOW");
       end
     end
+
+    // Typical frame with slow DRAM reads, at two gaze points
+    // Its pixels are only recorded. The check is that the stream keeps one quad per quarter
+    // cycle, which the pixels per 1000 cycles figure misses for a single gap.
+    gazes[0] = 32'h0000_0336;
+    gazes[1] = 32'h0006_04FA;
+    u_axi.latency_min = 60;
+    u_axi.latency_max = 150;
+    for (int t = 0; t < 2; t++) begin
+      add_register(4 + t, REG_FRAME_SIZE, 32'h0003_0E60);
+      add_register(4 + t, REG_GAZE, gazes[t]);
+      add_register(4 + t, REG_FOVEA_RADIUS_SQ, 32'd230400);
+      add_register(4 + t, REG_MIDDLE_RADIUS_SQ, 32'd921600);
+      add_ring(4 + t, 0, 32'h0000_0136, 32'h0400_0400, 40'h10_0000_0000, 40'h10_0100_0000, 32'h0001_0001, 32'd200704, 32'd35);
+      add_ring(4 + t, 1, 32'h0000_0000, 32'h0400_0400, 40'h10_0200_0000, 40'h10_0300_0000, 32'h0001_0001, 32'd861184, 32'd17);
+      add_ring(4 + t, 2, 32'h0000_0000, 32'h0398_0398, 40'h10_0400_0000, 40'h10_0500_0000, 32'h0001_0001, 32'h01FF_FFFF, 32'd0);
+      add_register(4 + t, REG_CTRL, 32'h1);
+      program_group(4 + t);
+      commit();
+      u_sink.record_frame(2760, 920, recorded);
+      launch_frame(4 + t, frame_seed[0]);
+      finish_frame(100000);
+      gaps = stream_gaps();
+      read_register(REG_UNDERFLOW_COUNT, underflow);
+      $display("typical frame, gaze 0x%08x: %0d quarter cycles without a quad, UNDERFLOW_COUNT %0d", gazes[t], gaps,
+               underflow[15:0]);
+      if (gaps != 0)
+        fail($sformatf("typical frame, gaze 0x%08x: pix_valid low at %0d quarter edges with pix_ready high",
+                       gazes[t], gaps));
+      if (underflow[15:0] != 0)
+        fail($sformatf("typical frame, gaze 0x%08x: UNDERFLOW_COUNT %0d", gazes[t], underflow[15:0]));
+    end
   endtask
 
   task automatic test_frames();
@@ -613,6 +806,10 @@
 
   task automatic test_axi_error();
     int stream;
+    int beats;
+    int recorded;
+    int offset;
+    bit found;
     power_on_reset(100.0);
     u_apb.write(REG_IRQ_ENABLE, 32'h1 << IRQ_AXI_ERROR);
     program_group(0);
@@ -648,6 +845,60 @@
     if (u_axi.stray_beats_sent != 1)
       fail("stray beat not sent");
     expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_AXI_ERROR, 32'h1 << IRQ_AXI_ERROR, "AXI_ERROR after a stray beat");
+
+    // A beat in vertical blanking, with the clocks stopped and no burst outstanding
+    clear_irq(32'h1 << IRQ_AXI_ERROR);
+    while ($realtime < u_sink.last_time + 1000.0)
+      #(10.0);
+    beats = u_axi.beats;
+    u_axi.stray_id = 3;
+    #(4000.0);
+    if (u_axi.beats != beats + 1)
+      fail("beat in vertical blanking not taken");
+    u_sink.expect_frame(1);
+    launch_frame(frame_group[1], frame_seed[1]);
+    finish_frame();
+    expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_AXI_ERROR, 32'h1 << IRQ_AXI_ERROR, "AXI_ERROR after a beat in blanking");
+    clear_irq(32'h1 << IRQ_AXI_ERROR);
+
+    // Beats of ID 0 while its next AR is held off
+    // The frame is recorded with no such beat and must come back the same with them. The ring
+    // is 48 rows high, so ID 0 keeps fetching through the frame.
+    add_register(1, REG_FRAME_SIZE, 32'h0018_0020);
+    add_register(1, REG_GAZE, 32'h000B_0014);
+    add_register(1, REG_FOVEA_RADIUS_SQ, 32'h01FF_FFFF);
+    add_register(1, REG_MIDDLE_RADIUS_SQ, 32'd6);
+    add_ring(1, 0, 32'h0, 32'h0030_0010, 40'h71_1319_1000, 40'hCD_2641_C000, 32'h0002_0002, 32'd343, 32'd13797);
+    add_ring(1, 1, 32'h0, 32'h0030_0008, 40'h52_0A40_3000, 40'h52_0A80_0000, 32'h0001_0001, 32'h01FF_FFFF, 32'd0);
+    add_ring(1, 2, 32'h0, 32'h0030_0004, 40'h33_5C00_1000, 40'h33_5C80_0000, 32'h0001_0001, 32'h01FF_FFFF, 32'd0);
+    add_register(1, REG_CTRL, 32'h1);
+    u_axi.latency_min = 2;
+    u_axi.latency_max = 2;
+    program_group(1);
+    commit();
+    u_sink.record_frame(192, 8, recorded);
+    launch_frame(1, frame_seed[0]);
+    finish_frame();
+    offset = 1;
+    for (int f = 0; f < 10 && offset < 20; f++) begin
+      u_sink.expect_frame(recorded);
+      launch_frame(1, frame_seed[0]);
+      wait_quads(64);
+      found = 1;
+      while (found && offset < 20 && u_sink.quad < 144) begin
+        early_beat(offset, found);
+        if (found)
+          offset++;
+      end
+      finish_frame();
+    end
+    if (offset < 20)
+      fail($sformatf("beats before the AR handshake sent up to %0d half cycles only", offset - 1));
+
+    // Frame end with an AR of the last rows held off
+    // The last output row, row 23, reads base rows 23 and 24, and the fill fetches up to row 26.
+    clear_irq(32'h1 << IRQ_AXI_ERROR);
+    held_last_read(recorded, 25);
   endtask
 
   task automatic test_commit();
@@ -892,6 +1143,66 @@
     expect_bits(REG_STATUS, 32'hF, 32'h6, "STATUS in blanking");
   endtask
 
+  // Stray beats of ID 3 at the first half edges after rst_core_n rises, released the given
+  // number of core cycles after quarter phase 0. The bench drives R itself here and leaves a
+  // beat that was not taken in place for the model, which holds it until it is taken.
+  task automatic beats_at_release(input int offset);
+    int beats;
+    int taken;
+    int edges;
+    clear_irq(32'h1 << IRQ_AXI_ERROR);
+    assert_core_reset();
+    u_axi.frame_open = 0;
+    #(80.0);
+    @(posedge clk_core);
+    while (!quarter_edge)
+      @(posedge clk_core);
+    wait_core_cycles(offset);
+    #(0.5 * period_ns);
+    beats = u_axi.beats;
+    release_core_reset();
+    u_axi.rvalid = 1;
+    u_axi.rid = 4'd3;
+    u_axi.rresp = 2'b00;
+    u_axi.rlast = 1;
+    u_axi.rdata = {4{32'h2AAA_5555}};
+
+    // rready waits for the reset synchronizer, so it is low at the first two core edges
+    for (int i = 0; i < 2; i++) begin
+      @(negedge clk_core);
+      if (axi_rready !== 1'b0)
+        fail($sformatf("rready high %0d core edges after rst_core_n rose", i + 1));
+    end
+
+    edges = 0;
+    taken = 0;
+    while (edges < 8) begin
+      @(posedge clk_core);
+      if (!half_edge)
+        continue;
+      if (axi_rvalid && u_axi.sample_rready)
+        taken++;
+      edges++;
+      #(0.05);
+      if (edges < 8) begin
+        u_axi.rvalid = 1;
+        u_axi.rid = 4'd3;
+        u_axi.rlast = 1;
+      end
+    end
+    wait_core_cycles(20);
+    if (axi_rready !== 1'b1)
+      fail("rready low 20 core cycles after the stray beats");
+    if (taken == 0 || u_axi.beats - beats < taken)
+      fail($sformatf("%0d stray beats taken after the core reset release", taken));
+    $display("%0.3f ns: %0d stray beats taken in the first 8 half edges after a release %0d cycles after phase 0",
+             $realtime, taken, offset);
+    #(200.0);
+    expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_AXI_ERROR, 32'h1 << IRQ_AXI_ERROR,
+                $sformatf("AXI_ERROR after stray beats at a release %0d cycles after phase 0", offset));
+    clear_irq(32'h1 << IRQ_AXI_ERROR);
+  endtask
+
   // Core reset alone, the first frame right after it, and resets across quad and AR handshakes
   task automatic test_reset_core();
     logic [31:0] data;
@@ -969,6 +1280,37 @@
       wait_core_cycles(10);
     end
 
+    // At two points of each core cycle of a quarter period while a quad waits under pix_ready low
+    for (int i = 0; i < 8; i++) begin
+      commit();
+      #(200.0);
+      u_sink.expect_frame(num_frames - 1);
+      launch_frame(frame_group[num_frames - 1], frame_seed[num_frames - 1]);
+      wait_quads(int'(random_range(random_state, 3, 20)));
+      u_sink.ready_off = 1;
+      wait_core_cycles(12);
+      for (int wait_cycles = 0; !u_sink.sample_valid && wait_cycles < 10000; wait_cycles++)
+        @(posedge clk_core);
+      @(posedge clk_core);
+      while (!quarter_edge)
+        @(posedge clk_core);
+      wait_core_cycles(i % 4);
+      #((0.2 + 0.5 * (i / 4)) * period_ns);
+      $display("%0.3f ns: core reset in cycle %0d of a quarter period, quad %0d waiting", $realtime, i % 4, u_sink.quad);
+      if (pix_valid !== 1'b1 || pix_ready !== 1'b0)
+        fail($sformatf("no quad waiting at the core reset: pix_valid %b pix_ready %b", pix_valid, pix_ready));
+      assert_core_reset();
+      u_axi.frame_open = 0;
+      #(80.0);
+      release_core_reset();
+      u_sink.ready_off = 0;
+      wait_core_cycles(10);
+    end
+
+    // Stray beats right after the release, in each core cycle of a quarter period
+    for (int i = 0; i < 4; i++)
+      beats_at_release(i);
+
     commit();
     #(200.0);
     start_frame();
