// Control lemma of mutant 104 on the clock control, the packer and the frame sequencer: the
// configuration holds through a frame, and the sequencer is quiet outside a running frame
module mutant_104_control
  import fse_pkg::*;
(
  input  logic                        rst_core_n,
  input  logic                        div_sync,
  input  logic                        disp_vsync,
  input  logic                        fill_busy,
  input  logic                        rows_filling,
  input  cfg_t                        cfg,
  input  logic [2:0]                  quad_valid,
  input  logic                        pix_ready,
  input  logic                        walk_done,
  input  logic [2:0]                  desc_valid,
  input  logic [2:0]                  desc_ready,
  input  logic [11:0]                 walk_y,
  input  logic [11:0]                 release_y,
  input  logic                        underflow_stall,
  input  logic [NUM_BANKS-1:0][1:0]   pending,
  input  logic [NUM_BANKS-1:0]        row_done,
  input  logic [NUM_BANKS-1:0]        row_done_half,
  input  logic                        take_valid,
  input  logic [2:0]                  take_stream,
  input  logic [9:0]                  take_row,
  output logic                        assume_ok,
  output logic                        reset_window_ok,
  output logic                        assert_ok,
  output logic                        quiet_window_ok,
  output logic                        guarantee_ok,
  output logic                        reach_frame,
  output logic                        reach_stop
);

  // Core clock
  // The proof script replaces this module with a register that inverts at every solver step,
  // so that every step is half a core cycle and no step repeats the last.
  logic clk_core;

  mutant_9_toggle u_toggle (.clk(clk_core));

  logic clk;
  logic clk_half;
  logic clk_quarter;
  logic rst;
  logic locked;
  logic phase_mismatch;
  logic config_load;
  logic frame_start;
  logic frame_end;
  logic frame_overrun;
  logic frame_busy;
  logic capture_enable;
  logic quad_load_enable;
  logic quad_early_enable;
  logic half_closed;
  logic done_toggle;
  logic stream_valid;

  logic [2:0]                 quad_ready;
  logic                       pix_valid;
  logic [QUAD_BITS-1:0]       pix_data;
  logic                       pix_sof;
  logic                       pix_eol;

  fse_clock_ctrl u_clock_ctrl (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .div_sync(div_sync),
    .scan_mode(1'b0),
    .disp_vsync(disp_vsync),
    .active_enable(cfg.enable),
    .done_toggle(done_toggle),
    .stream_valid(stream_valid),
    .fill_busy(fill_busy),
    .rows_filling(rows_filling),
    .clk(clk),
    .clk_half(clk_half),
    .clk_quarter(clk_quarter),
    .rst(rst),
    .locked(locked),
    .phase_mismatch(phase_mismatch),
    .config_load(config_load),
    .frame_start(frame_start),
    .frame_end(frame_end),
    .frame_overrun(frame_overrun),
    .frame_busy(frame_busy),
    .capture_enable(capture_enable),
    .quad_load_enable(quad_load_enable),
    .quad_early_enable(quad_early_enable),
    .half_closed(half_closed)
  );

  fse_packer #(
    .NUM_LANES(3)
  ) u_packer (
    .clk(clk),
    .clk_quarter(clk_quarter),
    .rst(rst),
    .rst_core_n(rst_core_n),
    .scan_mode(1'b0),
    .quad_early_enable(quad_early_enable),
    .quad_load_enable(quad_load_enable),
    .frame_start(frame_start),
    .cfg(cfg),
    .quad_valid(quad_valid),
    .quad_data('0),
    .quad_ready(quad_ready),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .done_toggle(done_toggle),
    .stream_valid(stream_valid)
  );

  // Divider phase
  // div_sync is high in one core cycle of four and keeps running through a reset (block
  // specification, Divider phase and Resets). Its phase may change while rst_core_n is low
  // (interface specification, Contention and ordering). We allow two irregular cycles in each
  // low pulse of rst_core_n, which covers one change of phase.
  logic [1:0] sync_phase;
  logic       sync_irregular;
  logic [1:0] irregular_count = 2'd0;

  assign sync_irregular = div_sync != (sync_phase == 2'd0);

  always_ff @(posedge clk_core) begin
    sync_phase <= div_sync ? 2'd1 : sync_phase + 2'd1;
    if (rst_core_n)
      irregular_count <= '0;
    else if (sync_irregular && irregular_count != 2'd3)
      irregular_count <= irregular_count + 2'd1;
  end

  // Reset length
  // rst_core_n stays low for 80 ns, 108 core cycles (interface specification, Resets). We
  // assume 24 core edges, which is less.
  logic       reset_pulse = 1'b0;
  logic [4:0] low_edges = 5'd0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      reset_pulse <= 1'b1;
    else if (low_edges >= 5'd24)
      reset_pulse <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      low_edges <= (low_edges >= 5'd24) ? low_edges : low_edges + 5'd1;
    else if (low_edges >= 5'd24)
      low_edges <= '0;
  end

  // Configuration changes
  // The active set changes only at a core edge with config_load or rst (configuration lemma).
  logic core_edge_seen = 1'b0;
  cfg_t cfg_before;
  logic cfg_loaded;

  always_ff @(posedge clk_core) begin
    core_edge_seen <= 1'b1;
    cfg_before <= cfg;
    cfg_loaded <= config_load || rst;
  end

  // First reset
  // Nothing is checked before rst_core_n has been low for the assumed length, so that power-up
  // values of the reset registers do not count as a reset. The other lemmas start checking once
  // they have seen rst at a core edge (core_reset_seen), which implies this one outside rst.
  logic reset_seen = 1'b0;
  logic core_reset_seen = 1'b0;
  logic first_step = 1'b1;

  always_ff @(posedge clk_core) begin
    if (reset_pulse && low_edges >= 5'd24)
      reset_seen <= 1'b1;
    if (rst)
      core_reset_seen <= 1'b1;
  end

  always_ff @(posedge clk_core)
    first_step <= 1'b0;

  `include "mutant_9_control_state.svh"

  // Frame sequencer, whose fetch choice is cut in the proof script
  logic [11:0]                        ready_y;
  logic [NUM_RINGS-1:0]               ready_cur;
  logic [NUM_RINGS-1:0]               ready_next;
  logic [NUM_STREAMS-1:0]             urgent;
  logic [NUM_STREAMS-1:0]             fetch_valid;
  logic [NUM_STREAMS-1:0][9:0]        fetch_row;
  logic [NUM_STREAMS-1:0][5:0]        fetch_margin;
  logic                               rows_filling_seq;
  logic [15:0]                        underflow_count;

  fse_frame_seq u_frame_seq (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .frame_start(frame_start),
    .capture_enable(capture_enable),
    .walk_y(walk_y),
    .release_y(release_y),
    .underflow_stall(underflow_stall),
    .walk_done(walk_done),
    .ready_y(ready_y),
    .ready_cur(ready_cur),
    .ready_next(ready_next),
    .pending(pending),
    .row_done(row_done),
    .row_done_half(row_done_half),
    .urgent(urgent),
    .fetch_valid(fetch_valid),
    .fetch_row(fetch_row),
    .fetch_margin(fetch_margin),
    .take_valid(take_valid),
    .take_stream(take_stream),
    .take_row(take_row),
    .rows_filling(rows_filling_seq),
    .underflow_count(underflow_count)
  );

  `include "mutant_104_frame.svh"

  // Walk end, as in the selector lemma
  logic [1:0] done_age;
  logic       after_start;

  always_ff @(posedge clk) begin
    after_start <= frame_start;
    if (rst || frame_start)
      done_age <= '0;
    else if (walk_done)
      done_age <= (done_age == 2'd3) ? done_age : done_age + 2'd1;
    else
      done_age <= '0;
  end

  // Lanes and walk-end guarantees, and the quiet sequencer
  logic lanes_guarantee;
  logic select_guarantee;
  logic stopped;
  logic sequencer_quiet;
  logic quiet_ok;

  assign lanes_guarantee = !frame_reset_seen
                           || ((rst || u_packer.active || quad_valid == 3'b000)
                               && (!frame_started || u_packer.active || frame_done));
  assign select_guarantee = !frame_reset_seen
                            || (push_ok
                                && (rst || !frame_started || !frame_done || (walk_done && done_age == 2'd3))
                                && (rst || !(walk_done && after_start)));

  assign stopped = u_clock_ctrl.state != 2'd3 || u_clock_ctrl.stop_ready;
  assign sequencer_quiet = !u_frame_seq.running && u_frame_seq.fetch_valid == '0;
  assign quiet_ok = (!reset_seen || frame_reset_seen)
                    && (rst || u_clock_ctrl.state != 2'd3 || frame_start || frame_started)
                    && (rst || u_clock_ctrl.state == 2'd3 || sequencer_quiet)
                    && (rst || !stopped || sequencer_quiet);

  // Assumptions
  // The comparison starts with rst_core_n low. The active set changes only at a core edge with
  // config_load or rst (configuration lemma). The lanes lemma of mutant 9 and the walk-end lemma
  // give the lanes' and the selector's guarantees.
  assign assume_ok = !(sync_irregular && (rst_core_n || irregular_count >= 2'd2))
                     && (!reset_pulse || low_edges >= 5'd24 || !rst_core_n)
                     && (!first_step || !rst_core_n)
`ifndef NO_CONFIG_LEMMA
                     && (!core_edge_seen || cfg == cfg_before || cfg_loaded)
`endif
                     && lanes_guarantee && select_guarantee;

  assign reset_window_ok = (reset_pulse || low_edges == '0) && low_edges <= 5'd24
                           && window_ok
                           && (!core_reset_seen || rst || reset_seen)
                           && (!frame_reset_seen || rst || reset_seen);

  assign assert_ok = !reset_seen || control_ok;

  assign quiet_window_ok = !reset_seen || quiet_ok;

  // Guarantees
  // The configuration guarantee combines the control invariant (an active packer sees the
  // configuration of its frame_start) with the lanes lemma (a started frame whose pixels are not
  // all handed over keeps the packer active).
  assign guarantee_ok = (!reset_seen || rst
                         || ((!frame_start || !u_packer.active)
                             && (!u_packer.active || cfg == cfg_at_frame_start)))
                        && (!core_reset_seen || rst || !stopped || sequencer_quiet)
                        && (!frame_reset_seen || rst || !frame_started || frame_done || cfg == cfg_at_frame_start);

  // Reach: a frame in flight with the packer active, and the clocks about to stop after a frame
  assign reach_frame = reset_seen && !rst && frame_started && !frame_done && u_packer.active;
  assign reach_stop = reset_seen && !rst && frame_started && frame_done && u_clock_ctrl.state == 2'd3
                      && u_clock_ctrl.stop_ready;

endmodule

// Stand-in for the core clock, replaced in the proof script
module mutant_9_toggle (
  output logic clk
);

  assign clk = 1'b0;

endmodule
