// Self-checking top-level testbench of fse_top
`timescale 1ns/1ps

module fse_tb;

  import fse_tb_pkg::*;

  // Clocks, resets and frame sync
  realtime period_ns = 0.74074;
  logic clk_core = 0;
  logic clk_apb = 0;
  logic rst_core_n = 1;
  logic rst_apb_n = 1;
  logic disp_vsync = 0;
  logic div_sync;
  logic half_edge;
  logic quarter_edge;
  logic last_half;
  logic last_quarter;
  longint core_cycles;

  // DUT ports
  logic [15:0]  scan_out;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   axi_rid;
  logic         pix_valid;
  logic         pix_ready;
  logic [119:0] pix_data;
  logic         pix_sof;
  logic         pix_eol;

  fse_tb_clock_ctrl u_clock (
    .clk_core     (clk_core),
    .div_sync     (div_sync),
    .half_edge    (half_edge),
    .quarter_edge (quarter_edge),
    .last_half    (last_half),
    .last_quarter (last_quarter),
    .core_cycles  (core_cycles)
  );

  fse_top dut (
    .clk_core    (clk_core),
    .clk_apb     (clk_apb),
    .rst_core_n  (rst_core_n),
    .rst_apb_n   (rst_apb_n),
    .div_sync    (div_sync),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arid    (axi_arid),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rid     (axi_rid),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_sof     (pix_sof),
    .pix_eol     (pix_eol),
    .disp_vsync  (disp_vsync)
  );

  fse_tb_apb u_apb (
    .clk_apb   (clk_apb),
    .rst_apb_n (rst_apb_n),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .pstrb     (apb_pstrb),
    .pprot     (apb_pprot),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr),
    .irq       (irq)
  );

  fse_tb_axi u_axi (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .half_edge  (half_edge),
    .last_half  (last_half),
    .arvalid    (axi_arvalid),
    .arready    (axi_arready),
    .araddr     (axi_araddr),
    .arlen      (axi_arlen),
    .arsize     (axi_arsize),
    .arburst    (axi_arburst),
    .arid       (axi_arid),
    .arcache    (axi_arcache),
    .arprot     (axi_arprot),
    .rvalid     (axi_rvalid),
    .rready     (axi_rready),
    .rdata      (axi_rdata),
    .rresp      (axi_rresp),
    .rlast      (axi_rlast),
    .rid        (axi_rid)
  );

  fse_tb_sink u_sink (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .quarter_edge (quarter_edge),
    .last_quarter (last_quarter),
    .core_cycles  (core_cycles),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_data     (pix_data),
    .pix_sof      (pix_sof),
    .pix_eol      (pix_eol)
  );

  // Case data
  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  logic [63:0] cfg_words[MAX_CFG_WORDS];
  logic [11:0] group_offset[MAX_GROUPS][$];
  logic [31:0] group_data[MAX_GROUPS][$];
  logic [31:0] group_regs[MAX_GROUPS][0:63];
  int          frame_group[MAX_FRAMES];
  logic [31:0] frame_seed[MAX_FRAMES];
  int          num_groups = 0;
  int          num_frames = 0;
  int          next_frame = 0;
  int          frames_run = 0;
  int          errors = 0;
  realtime     watchdog_ns = 400000;
  realtime     vsync_time = 0;
  realtime     apb_first_rise = 0;
  int          beats_at_start = 0;
  int          beats_at_first = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns bench: %s", $realtime, message);
  endtask

  function automatic int total_errors();
    return errors + u_apb.errors + u_axi.errors + u_sink.errors;
  endfunction

  task automatic finish_run();
    if (next_frame != num_frames)
      fail($sformatf("test used %0d of the case's %0d frames", next_frame, num_frames));
    $display("%s: %0d frames, %0d quads, %0d bursts, %0d beats, %0d errors", test_name, frames_run,
             u_sink.quads_total, u_axi.bursts, u_axi.beats, total_errors());
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", total_errors());
    end
    $finish;
  endtask

  // Power-on reset
  // Both resets fall just after time zero, ahead of the first clock edge. A simulator
  // starts its variables without an event, so a reset that is low from time zero would
  // never reach the asynchronous flops of a random start state.
  initial begin
    #(0.01);
    rst_core_n = 0;
    rst_apb_n = 0;
  end

  // Clocks: clk_core from +period_ns, clk_apb at 10 ns with a random phase
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    int unsigned value;
    if ($value$plusargs("seed=%d", value))
      seed = value;
    random_state = seed * 32'h2545f491 + 1;
    apb_first_rise = 5.1 + (seed % 97) * 0.1;
    #(0.1 + (seed % 97) * 0.1);
    forever begin
      #5.0;
      clk_apb = ~clk_apb;
    end
  end

  // Too many errors, or a run that hangs
  initial begin
    #(1.0);
    forever begin
      #(1000.0);
      if (total_errors() >= 20) begin
        $display("stopping after %0d errors", total_errors());
        finish_run();
      end
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // Read beats delivered by the first quad of each frame
  always @(u_sink.accepted) begin
    if (u_sink.quad == 1)
      beats_at_first = u_axi.beats - beats_at_start;
  end

  // Port controls drop as soon as rst_core_n is asserted and stay low until it rises
  always @(negedge rst_core_n) begin
    #(0.001);
    if (axi_arvalid !== 1'b0 || axi_rready !== 1'b0 || pix_valid !== 1'b0)
      fail($sformatf("controls not forced low at rst_core_n: arvalid %b rready %b pix_valid %b",
                     axi_arvalid, axi_rready, pix_valid));
  end

  always @(negedge clk_core) begin
    #(0.001);
    if (rst_core_n === 1'b0 && (axi_arvalid !== 1'b0 || axi_rready !== 1'b0 || pix_valid !== 1'b0))
      fail($sformatf("controls high during rst_core_n: arvalid %b rready %b pix_valid %b",
                     axi_arvalid, axi_rready, pix_valid));
  end

  // Case files

  task automatic load_case();
    string path;
    path = {"tests/cases/", case_name, ".cfg"};
    for (int i = 0; i < MAX_CFG_WORDS; i++)
      cfg_words[i] = {CFG_END, 60'h0};
    $readmemh(path, cfg_words);
    for (int g = 0; g < MAX_GROUPS; g++)
      for (int r = 0; r < 64; r++)
        group_regs[g][r] = '0;
    for (int i = 0; i < MAX_CFG_WORDS && cfg_words[i][63:60] != CFG_END; i++) begin
      int group;
      group = int'(cfg_words[i][59:56]);
      if (cfg_words[i][63:60] == CFG_WRITE) begin
        group_offset[group].push_back(cfg_words[i][43:32]);
        group_data[group].push_back(cfg_words[i][31:0]);
        group_regs[group][cfg_words[i][43:34]] = cfg_words[i][31:0];
        if (group >= num_groups)
          num_groups = group + 1;
      end else if (cfg_words[i][63:60] == CFG_FRAME) begin
        frame_group[num_frames] = group;
        frame_seed[num_frames] = cfg_words[i][31:0];
        num_frames++;
      end else begin
        fail($sformatf("%s word %0d is 0x%016x", path, i, cfg_words[i]));
      end
    end
    if (num_groups == 0 || num_frames == 0)
      fail($sformatf("%s holds no program or no frame", path));
    u_sink.load({"tests/cases/", case_name, ".exp"});
    if (u_sink.frames_in_file != num_frames)
      fail($sformatf("%0d expected frames for %0d frame records", u_sink.frames_in_file, num_frames));
  endtask

  // Register access

  task automatic program_group(input int group);
    for (int i = 0; i < group_offset[group].size(); i++)
      u_apb.write(group_offset[group][i], group_data[group][i]);
  endtask

  // A frame start takes a commit only once its request has crossed to the core, so leave it time
  task automatic commit();
    u_apb.write(REG_COMMIT, 32'h1);
    #(200.0);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    u_apb.read(address, data);
  endtask

  task automatic expect_bits(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    u_apb.expect_read(address, expected, mask, what);
  endtask

  // Poll a register until the masked bits equal value
  task automatic wait_bits(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                           input int max_reads, input string what);
    logic [31:0] data;
    for (int i = 0; i < max_reads; i++) begin
      u_apb.read(address, data);
      if ((data & mask) == (value & mask))
        return;
    end
    fail($sformatf("%s: 0x%03x reads 0x%08x after %0d reads", what, address, data, max_reads));
  endtask

  task automatic clear_irq(input logic [31:0] bits);
    u_apb.write(REG_IRQ_STATUS, bits);
  endtask

  // Resets

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic assert_core_reset();
    rst_core_n = 0;
    u_sink.abort();
  endtask

  task automatic release_core_reset();
    rst_core_n = 1;
  endtask

  // Both resets are low from time zero; +reset_ns overrides the length
  task automatic power_on_reset(input realtime length);
    real value;
    if ($value$plusargs("reset_ns=%f", value))
      length = value;
    #(length);
    #(random_range(random_state, 0, 300) * 0.01);
    release_apb_reset();
    #(random_range(random_state, 0, 300) * 0.01);
    rst_core_n = 1;
    wait_bits(REG_STATUS, 32'h3, 32'h2, 20, "phase lock and core reset release");
    clear_irq(32'h3F);
  endtask

  // A release on a rising clk_apb edge is moved 10 ps later. On the edge the synchronizer's first
  // stage could take either level, and the pready edge count would be the simulator's choice.
  task automatic release_apb_reset();
    realtime since_rise;
    since_rise = $realtime - apb_first_rise + 0.005;
    if (since_rise > 0.0 && since_rise - 10.0 * $floor(since_rise / 10.0) < 0.01)
      #(0.01);
    rst_apb_n = 1;
  endtask

  task automatic apb_reset(input realtime length);
    rst_apb_n = 0;
    #(length);
    release_apb_reset();
  endtask

  // An access that starts right after rst_apb_n rises waits at the synchronizer's second edge
  task automatic expect_one_wait(input string what);
    if (u_apb.last_waits != 1)
      fail($sformatf("%s: %0d wait states, expected 1", what, u_apb.last_waits));
  endtask

  // Frames

  task automatic vsync_pulse();
    #(random_range(random_state, 1, 70) * 0.01);
    disp_vsync = 1;
    vsync_time = $realtime;
    wait_core_cycles(6);
    #(random_range(random_state, 1, 70) * 0.01);
    disp_vsync = 0;
    wait_core_cycles(6);
  endtask

  // Arm the read checks for a program and a DRAM image, then raise disp_vsync
  task automatic launch_frame(input int group, input logic [31:0] image_seed);
    stream_t streams[NUM_STREAMS];
    if (u_axi.outstanding() != 0)
      fail($sformatf("%0d bursts outstanding at frame start", u_axi.outstanding()));
    decode_streams(group_regs[group], streams);
    u_axi.streams = streams;
    u_axi.seed = image_seed;
    u_axi.frame_open = 1;
    u_axi.frame_open_time = $realtime;
    beats_at_start = u_axi.beats;
    frames_run++;
    vsync_pulse();
  endtask

  // Arm the checkers for the next frame record, then raise disp_vsync
  task automatic start_frame();
    if (next_frame >= num_frames) begin
      fail("no frame record left");
      return;
    end
    u_sink.expect_frame(next_frame);
    next_frame++;
    launch_frame(frame_group[next_frame - 1], frame_seed[next_frame - 1]);
  endtask

  // From the disp_vsync rise to the first quad, against 3.6 us plus twice the read latency
  task automatic check_start_latency(input string what);
    realtime latency;
    realtime limit;
    latency = u_sink.first_time - vsync_time;
    limit = 3600.0 + 2.0 * u_axi.latency_max * 2.0 * period_ns;
    $display("%s: start latency %0.1f ns, limit %0.1f ns; first read %0.1f ns after disp_vsync, %0d beats by the first quad",
             what, latency, limit, u_axi.first_read_time - vsync_time, beats_at_first);
    if (latency > limit)
      fail($sformatf("%s: first quad %0.1f ns after disp_vsync, limit %0.1f ns", what, latency, limit));
  endtask

  task automatic wait_frame_done(input int max_cycles);
    for (int i = 0; i < max_cycles && !u_sink.done; i++)
      @(posedge clk_core);
    if (!u_sink.done)
      fail($sformatf("frame %0d stopped at quad %0d of %0d", u_sink.frame, u_sink.quad,
                     u_sink.frame_quads[u_sink.frame]));
  endtask

  // After the last quad: FRAME_DONE, no read left, and the read port closed until the next frame
  task automatic finish_frame(input int max_cycles = 0);
    if (max_cycles == 0)
      max_cycles = 20000 + 16 * u_sink.frame_quads[u_sink.frame];
    wait_frame_done(max_cycles);
    wait_bits(REG_IRQ_STATUS, 32'h1 << IRQ_FRAME_DONE, 32'h1 << IRQ_FRAME_DONE, 40, "FRAME_DONE");
    clear_irq(32'h1 << IRQ_FRAME_DONE);
    if (u_axi.outstanding() != 0)
      fail($sformatf("%0d bursts outstanding after the frame", u_axi.outstanding()));
    u_axi.frame_open = 0;
  endtask

  task automatic wait_quads(input int count, input int max_cycles = 30000);
    for (int i = 0; i < max_cycles && u_sink.quad < count; i++)
      @(posedge clk_core);
    if (u_sink.quad < count)
      fail($sformatf("frame %0d did not reach quad %0d", u_sink.frame, count));
  endtask

  // A disp_vsync that must not start a frame: no quad and no read for the given time
  task automatic vsync_without_frame(input realtime quiet_ns);
    int quads;
    int bursts;
    quads = u_sink.quads_total;
    bursts = u_axi.bursts;
    vsync_pulse();
    #(quiet_ns);
    if (u_sink.quads_total != quads || u_axi.bursts != bursts)
      fail("a frame ran without an enabled active set");
  endtask

  task automatic throughput_settings();
    u_axi.latency_min = 30;
    u_axi.latency_max = 30;
    u_axi.gap_percent = 0;
    u_axi.arready_percent = 100;
    u_sink.ready_mode = READY_ALWAYS;
  endtask

  // Tests

  task automatic test_workload();
    int unsigned rate;
    logic [31:0] underflow;
    realtime blank_start;
    realtime blank_end;
    int quads;
    int bursts;
    throughput_settings();
    power_on_reset(100.0);
    program_group(0);
    commit();
    start_frame();
    finish_frame(200000);
    check_start_latency("workload");
    rate = int'(u_sink.pixels_per_kcycle());
    read_register(REG_UNDERFLOW_COUNT, underflow);
    $display("FIGURE pixels_per_kcycle %0d", rate);
    $display("FIGURE underflow_count %0d", underflow[15:0]);
    if (underflow[15:0] != 0)
      fail($sformatf("UNDERFLOW_COUNT %0d in the workload", underflow[15:0]));
    expect_bits(REG_STATUS, 32'h1 << STATUS_FRAME_BUSY, 32'h0, "FRAME_BUSY in blanking");

    // Vertical blanking with the clocks stopped
    blank_start = u_sink.last_time + 1000.0;
    while ($realtime < blank_start)
      #(10.0);
    quads = u_sink.quads_total;
    bursts = u_axi.bursts;
    blank_end = blank_start + 4000.0;
    while ($realtime < blank_end)
      #(10.0);
    if (u_sink.quads_total != quads || u_axi.bursts != bursts)
      fail("traffic in vertical blanking");
    $display("FIGURE active_start_ns %0d", longint'($ceil(u_sink.first_time)));
    $display("FIGURE active_end_ns %0d", longint'($floor(u_sink.last_time)));
    $display("FIGURE blank_start_ns %0d", longint'($ceil(blank_start)));
    $display("FIGURE blank_end_ns %0d", longint'($floor(blank_end)));
  endtask

  task automatic test_gaze();
    int unsigned rate;
    string what;
    throughput_settings();
    power_on_reset(100.0);
    for (int f = 0; f < num_frames; f++) begin
      program_group(f);
      commit();
      clear_irq(32'h3F);
      start_frame();
      finish_frame(100000);
      if (f >= 2) begin
        what = (f == 2) ? "gaze near the top edge" : "wide periphery";
        check_start_latency(what);
        rate = int'(u_sink.pixels_per_kcycle());
        $display("%s: %0d pixels per 1000 cycles", what, rate);
        if (rate < 1000)
          fail($sformatf("%0d pixels per 1000 core cycles with the %s", rate, what));
        expect_bits(REG_UNDERFLOW_COUNT, 32'hFFFF, 32'h0, "UNDERFLOW_COUNT");
        expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_UNDERFLOW, 32'h0, "UNDERFLOW");
      end
    end
  endtask

  task automatic test_frames();
    power_on_reset(100.0);
    program_group(0);
    commit();
    for (int f = 0; f < num_frames; f++) begin
      if (frame_group[f] != frame_group[(f > 0) ? f - 1 : 0]) begin
        program_group(frame_group[f]);
        commit();
      end
      start_frame();
      finish_frame();
      wait_core_cycles(int'(random_range(random_state, 20, 400)));
    end
  endtask

  task automatic test_bank_collision();
    u_axi.gap_percent = 0;
    power_on_reset(100.0);
    for (int f = 0; f < num_frames; f++) begin
      program_group(frame_group[f]);
      commit();
      start_frame();
      finish_frame();
    end
  endtask

  task automatic test_backpressure();
    u_sink.ready_mode = READY_RANDOM;
    u_sink.ready_percent = 60;
    u_sink.row_stall_percent = 60;
    u_sink.row_stall_min = 100;
    u_sink.row_stall_max = 900;
    power_on_reset(100.0);
    program_group(0);
    commit();
    for (int f = 0; f < num_frames; f++) begin
      if (frame_group[f] != frame_group[(f > 0) ? f - 1 : 0]) begin
        program_group(frame_group[f]);
        commit();
      end
      // The frames after the first two keep the lanes full with a steady slow display
      if (f >= 2) begin
        u_sink.row_stall_percent = 0;
        u_sink.ready_percent = 10;
      end
      start_frame();
      finish_frame(400000);
      u_sink.ready_percent = 30;
    end
  endtask

  task automatic test_axi_error();
    int stream;
    power_on_reset(100.0);
    u_apb.write(REG_IRQ_ENABLE, 32'h1 << IRQ_AXI_ERROR);
    program_group(0);
    commit();

    // Error responses carry good data
    start_frame();
    while (u_axi.bursts < 3)
      @(posedge clk_core);
    u_axi.error_beats = 3;
    finish_frame();
    if (u_axi.error_beats_sent != 3)
      fail($sformatf("%0d error beats sent", u_axi.error_beats_sent));
    expect_bits(REG_IRQ_STATUS, 32'h3F, (32'h1 << IRQ_AXI_ERROR) | (32'h1 << IRQ_COMMIT_TAKEN), "AXI_ERROR");
    if (irq !== 1'b1)
      fail("irq low with AXI_ERROR enabled");
    clear_irq(32'h3F);
    #(30.0);
    if (irq !== 1'b0)
      fail("irq high after AXI_ERROR was cleared");

    // A beat for an ID with no burst is dropped
    start_frame();
    wait_quads(2);
    stream = -1;
    for (int i = 0; i < NUM_STREAMS && stream < 0; i++)
      if (!u_axi.open_burst[i])
        stream = i;
    if (stream < 0)
      stream = 9;
    u_axi.stray_id = stream;
    finish_frame();
    if (u_axi.stray_beats_sent != 1)
      fail("stray beat not sent");
    expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_AXI_ERROR, 32'h1 << IRQ_AXI_ERROR, "AXI_ERROR after a stray beat");
  endtask

  task automatic test_commit();
    logic [31:0] count;
    power_on_reset(100.0);

    // Frame 0, with a commit and a disp_vsync in mid-frame; the sink holds the frame open meanwhile
    program_group(0);
    commit();
    start_frame();
    wait_quads(u_sink.frame_quads[0] / 3);
    u_sink.ready_off = 1;
    program_group(1);
    commit();
    expect_bits(REG_COMMIT, 32'h3, 32'h1, "PENDING after a mid-frame commit");
    expect_bits(REG_STATUS, 32'h1 << STATUS_FRAME_BUSY, 32'h1 << STATUS_FRAME_BUSY, "FRAME_BUSY");
    vsync_pulse();
    u_sink.ready_off = 0;
    finish_frame();
    expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_FRAME_OVERRUN, 32'h1 << IRQ_FRAME_OVERRUN, "FRAME_OVERRUN");
    clear_irq(32'h3F);

    // Frame 1 takes the mid-frame commit
    #(800.0);
    start_frame();
    finish_frame();
    expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_COMMIT_TAKEN, 32'h1 << IRQ_COMMIT_TAKEN, "COMMIT_TAKEN");
    expect_bits(REG_COMMIT, 32'h3, 32'h0, "COMMIT after the frame start");
    clear_irq(32'h3F);

    // Two commits in blanking: the second is queued for frame 3
    #(1500.0);
    program_group(2);
    commit();
    program_group(3);
    commit();
    expect_bits(REG_COMMIT, 32'h3, 32'h3, "PENDING and QUEUED");
    #(300.0);
    start_frame();
    finish_frame();
    wait_bits(REG_COMMIT, 32'h3, 32'h1, 20, "queued commit moved to pending");
    #(500.0);
    start_frame();
    finish_frame();
    expect_bits(REG_COMMIT, 32'h3, 32'h0, "COMMIT after the queued one was taken");

    // A commit with ENABLE at 0 is taken and no frame runs
    read_register(REG_FRAME_COUNT, count);
    clear_irq(32'h3F);
    program_group(4);
    commit();
    #(300.0);
    vsync_without_frame(3000.0);
    expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_COMMIT_TAKEN, 32'h1 << IRQ_COMMIT_TAKEN, "COMMIT_TAKEN, disabled");
    expect_bits(REG_STATUS, 32'h1 << STATUS_ACTIVE_ENABLE, 32'h0, "ACTIVE_ENABLE");
    expect_bits(REG_FRAME_COUNT, 32'hFFFF, count, "FRAME_COUNT with no frame");

    // Shadow writes while a commit is pending leave the held set alone
    program_group(0);
    commit();
    program_group(2);
    #(300.0);
    start_frame();
    finish_frame();
    expect_bits(REG_FRAME_SIZE, 32'hFFFFFFFF, group_regs[2][REG_FRAME_SIZE[11:2]], "shadow FRAME_SIZE");
  endtask

  // Register map, reset values, strobes and errors
  task automatic test_registers();
    logic [31:0] masks[0:63];
    logic [31:0] data;
    logic [31:0] value;
    for (int i = 0; i < 64; i++)
      masks[i] = 32'h0;
    masks[REG_CTRL[11:2]] = 32'h1;
    masks[REG_IRQ_ENABLE[11:2]] = 32'h3F;
    masks[REG_FRAME_SIZE[11:2]] = 32'h0FFF0FFF;
    masks[REG_GAZE[11:2]] = 32'h0FFF0FFF;
    masks[REG_FOVEA_RADIUS_SQ[11:2]] = 32'h01FFFFFF;
    masks[REG_MIDDLE_RADIUS_SQ[11:2]] = 32'h01FFFFFF;
    for (int k = 0; k < 3; k++) begin
      masks[16 * (k + 1) + 0] = 32'h0FFF0FFF;
      masks[16 * (k + 1) + 1] = 32'h07FF07FF;
      masks[16 * (k + 1) + 2] = 32'hFFFFF000;
      masks[16 * (k + 1) + 3] = 32'h000000FF;
      masks[16 * (k + 1) + 4] = 32'hFFFFF000;
      masks[16 * (k + 1) + 5] = 32'h000000FF;
      masks[16 * (k + 1) + 6] = 32'h00FF00FF;
      masks[16 * (k + 1) + 7] = 32'h01FFFFFF;
      masks[16 * (k + 1) + 8] = 32'h0000FFFF;
    end
    power_on_reset(100.0);

    // Reset values and the map
    for (int i = 0; i < 64; i++) begin
      logic [11:0] address;
      bit mapped;
      address = 12'(4 * i);
      mapped = masks[i] != 0 || address inside {REG_ID, REG_COMMIT, REG_STATUS, REG_IRQ_STATUS,
                                                 REG_FRAME_COUNT, REG_UNDERFLOW_COUNT};
      u_apb.read(address, data, !mapped);
      if (address == REG_ID && data != ID_VALUE)
        fail($sformatf("ID 0x%08x", data));
      else if (address == REG_STATUS && data != 32'h2)
        fail($sformatf("STATUS 0x%08x after reset, expected PHASE_LOCKED alone", data));
      else if (address != REG_ID && address != REG_STATUS && data != 0)
        fail($sformatf("0x%03x reads 0x%08x after reset", address, data));
    end
    u_apb.read(12'hFFC, data, 1);
    if (data != 0)
      fail("unmapped read returned data");
    u_apb.write(12'h030, 32'hFFFFFFFF, 4'hF, 1);
    u_apb.write(12'h064, 32'hFFFFFFFF, 4'hF, 1);

    // Every writable field, then strobes and the ignored address bits
    for (int i = 0; i < 64; i++) begin
      if (masks[i] == 0 || i == REG_CTRL[11:2] || i == REG_IRQ_ENABLE[11:2])
        continue;
      u_apb.write(12'(4 * i), 32'hFFFFFFFF);
      u_apb.expect_read(12'(4 * i), masks[i], 32'hFFFFFFFF, "all ones");
      value = next_random(random_state);
      u_apb.write(12'(4 * i), value);
      u_apb.expect_read(12'(4 * i), value & masks[i], 32'hFFFFFFFF, "random value");
    end
    u_apb.write(REG_GAZE, 32'h0FFF0FFF);
    u_apb.write(REG_GAZE, 32'h01230456, 4'b0101);
    u_apb.expect_read(REG_GAZE, 32'h0F230F56, 32'hFFFFFFFF, "GAZE after a strobed write");
    u_apb.write(REG_GAZE | 12'h3, 32'h00110022);
    u_apb.expect_read(REG_GAZE | 12'h2, 32'h00110022, 32'hFFFFFFFF, "GAZE through address bits 1:0");
    u_apb.write(REG_ID, 32'h0);
    u_apb.write(REG_FRAME_COUNT, 32'hFFFF);
    u_apb.expect_read(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    u_apb.expect_read(REG_FRAME_COUNT, 32'h0, 32'hFFFFFFFF, "FRAME_COUNT after a write");
    u_apb.write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
    u_apb.expect_read(REG_IRQ_ENABLE, 32'h3F, 32'hFFFFFFFF, "IRQ_ENABLE");
    if (irq !== 1'b0)
      fail("irq high with IRQ_STATUS clear");

    // Two smallest frames, with a disp_vsync while the first runs; slow reads keep it running
    u_axi.latency_min = 200;
    u_axi.latency_max = 250;
    program_group(0);
    commit();
    expect_bits(REG_COMMIT, 32'h3, 32'h1, "PENDING");
    // A write that leaves byte 0 unstrobed is no commit, although PENDING reads back as 1
    u_apb.write(REG_COMMIT, 32'h0, 4'hE);
    expect_bits(REG_COMMIT, 32'h3, 32'h1, "PENDING without QUEUED after an unstrobed COMMIT write");
    start_frame();
    wait_bits(REG_STATUS, 32'hF, 32'hE, 10, "STATUS in a frame");
    vsync_pulse();
    finish_frame();
    expect_bits(REG_IRQ_STATUS, 32'h31, 32'h30, "FRAME_OVERRUN and COMMIT_TAKEN");
    if (irq !== 1'b1)
      fail("irq low with enabled status bits");
    u_apb.write(REG_IRQ_ENABLE, 32'h0);
    #(30.0);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    clear_irq(32'h3F);
    expect_bits(REG_IRQ_STATUS, 32'h3F, 32'h0, "IRQ_STATUS after W1C");
    u_axi.latency_min = 6;
    u_axi.latency_max = 30;
    expect_bits(REG_FRAME_COUNT, 32'hFFFF, 32'h1, "FRAME_COUNT");
    start_frame();
    finish_frame();
    expect_bits(REG_FRAME_COUNT, 32'hFFFF, 32'h2, "FRAME_COUNT");
    expect_bits(REG_STATUS, 32'hF, 32'h6, "STATUS in blanking");
  endtask

  // Core reset alone, the first frame right after it, and resets across quad and AR handshakes
  task automatic test_reset_core();
    logic [31:0] data;
    int quad;
    power_on_reset(100.0);
    program_group(0);
    commit();

    // Mid-traffic, at the minimum length, with APB traffic during it
    start_frame();
    wait_quads(int'(random_range(random_state, 4, 40)));
    #(random_range(random_state, 0, 99) * period_ns / 100.0);
    assert_core_reset();
    commit();
    expect_bits(REG_GAZE, 32'hFFFFFFFF, group_regs[0][REG_GAZE[11:2]], "shadow GAZE during rst_core_n");
    wait_bits(REG_STATUS, 32'h1 << STATUS_CORE_RESET, 32'h1 << STATUS_CORE_RESET, 6, "STATUS.CORE_RESET during rst_core_n");
    release_core_reset();
    u_axi.frame_open = 0;

    // disp_vsync 8 core cycles after the release starts the frame with the kept commit
    wait_core_cycles(8);
    start_frame();
    finish_frame();
    expect_bits(REG_FRAME_COUNT, 32'hFFFF, 32'h1, "FRAME_COUNT after the core reset");

    // No frame without a commit after a core reset
    #(random_range(random_state, 0, 99) * period_ns / 100.0);
    assert_core_reset();
    #(80.0);
    release_core_reset();
    wait_core_cycles(20);
    expect_bits(REG_STATUS, 32'hD, 32'h0, "STATUS after a core reset");
    vsync_without_frame(2000.0);

    // In each core cycle of a quad transfer
    u_sink.ready_mode = READY_ALWAYS;
    for (int i = 0; i < 4; i++) begin
      commit();
      #(200.0);
      start_frame();
      wait_quads(int'(random_range(random_state, 3, 20)));
      @(u_sink.accepted);
      quad = u_sink.quad;
      wait_core_cycles(i);
      #(0.3 * period_ns);
      $display("%0.3f ns: core reset in cycle %0d after quad %0d was taken", $realtime, i, quad - 1);
      assert_core_reset();
      u_axi.frame_open = 0;
      #(80.0);
      release_core_reset();
      wait_core_cycles(10);
    end

    // In each core cycle of an AR handshake
    for (int i = 0; i < 2; i++) begin
      commit();
      #(200.0);
      u_axi.hold_arready = 1;
      start_frame();
      for (int wait_cycles = 0; !u_axi.sample_arvalid && wait_cycles < 10000; wait_cycles++)
        @(negedge clk_core);
      wait_core_cycles(int'(random_range(random_state, 0, 5)));
      @(posedge clk_core);
      while (!half_edge)
        @(posedge clk_core);
      u_axi.grant_next = 1;
      wait_core_cycles(i);
      #(0.3 * period_ns);
      $display("%0.3f ns: core reset in cycle %0d of an AR handshake (arvalid %b)", $realtime, i, axi_arvalid);
      assert_core_reset();
      u_axi.frame_open = 0;
      u_axi.hold_arready = 0;
      #(80.0);
      release_core_reset();
      wait_core_cycles(10);
    end

    commit();
    #(200.0);
    start_frame();
    finish_frame();
  endtask

  // Resets at their minimum length from a random state, APB reset alone, and both together
  task automatic test_resets();
    logic [31:0] data;
    power_on_reset(80.0);
    u_apb.write(REG_IRQ_ENABLE, 32'h3F);
    program_group(0);
    commit();

    // APB reset alone in mid-frame; the frame goes on and the first access right after works
    start_frame();
    wait_quads(int'(random_range(random_state, 2, 20)));
    #(random_range(random_state, 0, 999) * 0.01);
    apb_reset(80.0);
    u_apb.write(REG_IRQ_ENABLE, 32'h1 << IRQ_FRAME_DONE, 4'hF, 0, 1);
    expect_one_wait("first write after rst_apb_n");
    u_apb.expect_read(REG_IRQ_ENABLE, 32'h1 << IRQ_FRAME_DONE, 32'hFFFFFFFF, "first write after rst_apb_n");
    expect_bits(REG_FRAME_SIZE, 32'hFFFFFFFF, 32'h0, "shadow FRAME_SIZE after rst_apb_n");
    expect_bits(REG_CTRL, 32'hFFFFFFFF, 32'h0, "shadow CTRL after rst_apb_n");
    finish_frame();
    if (irq !== 1'b0)
      fail("irq high after FRAME_DONE was cleared");

    // The active set survives the APB reset
    #(500.0);
    start_frame();
    finish_frame();

    // A pending commit is dropped by the APB reset
    #(500.0);
    program_group(1);
    commit();
    expect_bits(REG_COMMIT, 32'h3, 32'h1, "PENDING");
    #(random_range(random_state, 0, 999) * 0.01);
    apb_reset(80.0);
    u_apb.read(REG_COMMIT, data, 0, 1);
    expect_one_wait("first read after rst_apb_n");
    if (data[1:0] != 2'b00)
      fail($sformatf("COMMIT reads 0x%08x right after rst_apb_n", data));
    #(500.0);
    start_frame();
    finish_frame();

    // Both resets together in mid-frame
    #(500.0);
    start_frame();
    wait_quads(int'(random_range(random_state, 1, 30)));
    #(random_range(random_state, 0, 999) * 0.01);
    rst_apb_n = 0;
    assert_core_reset();
    #(80.0);
    release_apb_reset();
    release_core_reset();
    u_axi.frame_open = 0;
    u_apb.read(REG_ID, data, 0, 1);
    expect_one_wait("ID read after both resets");
    if (data !== 32'h4653_4501)
      fail($sformatf("ID reads 0x%08x in an access held by the APB reset", data));
    wait_core_cycles(20);
    expect_bits(REG_STATUS, 32'hD, 32'h0, "STATUS after both resets");
    vsync_without_frame(2000.0);
    program_group(1);
    commit();
    #(300.0);
    start_frame();
    finish_frame();
  endtask

  // Divider phase after resets at each offset from div_sync, stops into blanking and restarts
  task automatic test_phase();
    u_sink.ready_mode = READY_TOGGLE;
    u_clock.set_phase(int'(seed % 4));
    power_on_reset(100.0);
    #(2000.0);
    clear_irq(32'h3F);
    #(1000.0);
    expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_PHASE_MISMATCH, 32'h0, "PHASE_MISMATCH with a steady div_sync");
    program_group(0);
    for (int phase = 0; phase < 4; phase++) begin
      #(random_range(random_state, 0, 99) * period_ns / 100.0);
      assert_core_reset();
      commit();
      #(80.0);
      @(posedge clk_core);
      while (!quarter_edge)
        @(posedge clk_core);
      wait_core_cycles(phase);
      #(0.5 * period_ns);
      $display("%0.3f ns: core reset released %0d cycles after quarter phase 0", $realtime, phase);
      release_core_reset();
      wait_core_cycles(20);
      start_frame();
      finish_frame();
      #(1500.0);
      expect_bits(REG_STATUS, 32'h1 << STATUS_FRAME_BUSY, 32'h0, "FRAME_BUSY in blanking");
    end

    // div_sync moves by some cycles in blanking; the engine follows and flags it
    u_clock.shift(int'(random_range(random_state, 1, 3)));
    #(500.0);
    expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_PHASE_MISMATCH, 32'h1 << IRQ_PHASE_MISMATCH, "PHASE_MISMATCH after a shift");
    clear_irq(32'h3F);
    start_frame();
    finish_frame();

    // A missing pulse keeps the phase and is flagged
    #(500.0);
    u_clock.skip_pulse();
    #(500.0);
    expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_PHASE_MISMATCH, 32'h1 << IRQ_PHASE_MISMATCH, "PHASE_MISMATCH after a missing pulse");
    clear_irq(32'h3F);
    start_frame();
    finish_frame();

    // With div_sync stopped the phase is no longer locked, until the pulses come back
    #(500.0);
    u_clock.pulses_off = 1;
    #(500.0);
    expect_bits(REG_STATUS, 32'h1 << STATUS_PHASE_LOCKED, 32'h0, "PHASE_LOCKED with div_sync stopped");
    u_clock.pulses_off = 0;
    #(500.0);
    expect_bits(REG_STATUS, 32'h1 << STATUS_PHASE_LOCKED, 32'h1 << STATUS_PHASE_LOCKED, "PHASE_LOCKED after div_sync resumed");
    expect_bits(REG_IRQ_STATUS, 32'h1 << IRQ_PHASE_MISMATCH, 32'h1 << IRQ_PHASE_MISMATCH, "PHASE_MISMATCH after div_sync stopped");
    clear_irq(32'h3F);

    // A shift during a core reset
    #(500.0);
    assert_core_reset();
    commit();
    #(40.0);
    u_clock.shift(int'(random_range(random_state, 1, 3)));
    #(60.0);
    release_core_reset();
    wait_core_cycles(20);
    start_frame();
    finish_frame();
  endtask

  // A slow display holds every lane full with its slot references, so a slot that a waiting
  // pixel still reads must not take a new word. The coarse level only shows in blended pixels,
  // so the last two frames blend the fovea's coarse level in everywhere. The case file has no
  // pixels for that program: the frame is recorded with an always-ready display and must come
  // back the same under the slow one.
  task automatic test_slow_display();
    logic [31:0] size;
    int row_quads;
    int recorded;
    u_sink.ready_mode = READY_RANDOM;
    u_sink.ready_percent = 50;
    power_on_reset(100.0);
    program_group(0);
    commit();
    start_frame();
    finish_frame(400000);

    u_apb.write(RING_BASE + 12'h01C, 32'h0);
    u_apb.write(RING_BASE + 12'h020, 32'h400);
    commit();
    size = group_regs[frame_group[0]][REG_FRAME_SIZE[11:2]];
    row_quads = int'(size[11:0]) / 4;
    u_sink.ready_mode = READY_ALWAYS;
    u_sink.record_frame(row_quads * int'(size[27:16]), row_quads, recorded);
    launch_frame(frame_group[0], frame_seed[0]);
    finish_frame(400000);

    u_sink.ready_mode = READY_RANDOM;
    u_sink.expect_frame(recorded);
    launch_frame(frame_group[0], frame_seed[0]);
    finish_frame(400000);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    #(0.05);
    load_case();
    u_axi.random_state = seed * 32'h9e3779b1 + 3;
    u_sink.random_state = seed * 32'h85ebca6b + 5;
    u_apb.random_state = seed * 32'hc2b2ae35 + 7;
    $display("test %s, seed %0d, core period %0.5f ns, %0d programs, %0d frames", test_name, seed, period_ns,
             num_groups, num_frames);
    case (test_name)
      "workload": test_workload();
      "gaze": test_gaze();
      "frames": test_frames();
      "bank_collision": test_bank_collision();
      "backpressure": test_backpressure();
      "axi_error": test_axi_error();
      "commit": test_commit();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "resets": test_resets();
      "phase": test_phase();
      "slow_display": test_slow_display();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    #(200.0);
    finish_run();
  end

endmodule
