// Lemma on the clock control and the packer: frame_start comes only while the packer is idle,
// and the frame size stays as frame_start found it while the packer is active. The lanes, the
// fill and the configuration crossing are free, the crossing only as its own lemma allows.
module mutant_9_control
  import fse_pkg::*;
(
  input  logic                        rst_core_n,
  input  logic                        div_sync,
  input  logic                        disp_vsync,
  input  logic                        fill_busy,
  input  logic                        rows_filling,
  input  logic [11:0]                 cfg_width,
  input  logic [11:0]                 cfg_height,
  input  logic                        cfg_enable,
  input  logic [2:0]                  quad_valid,
  input  logic                        pix_ready,
  output logic                        assume_ok,
  output logic                        reset_window_ok,
  output logic                        assert_ok,
  output logic                        guarantee_ok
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
  cfg_t cfg;

  logic [2:0]                 quad_ready;
  logic                       pix_valid;
  logic [QUAD_BITS-1:0]       pix_data;
  logic                       pix_sof;
  logic                       pix_eol;

  always_comb begin
    cfg = '0;
    cfg.enable = cfg_enable;
    cfg.frame_width = cfg_width;
    cfg.frame_height = cfg_height;
  end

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
  logic        core_edge_seen = 1'b0;
  logic [23:0] cfg_before;
  logic        cfg_loaded;

  always_ff @(posedge clk_core) begin
    core_edge_seen <= 1'b1;
    cfg_before <= {cfg_width, cfg_height};
    cfg_loaded <= config_load || rst;
  end

  // First reset
  // Nothing is checked before rst_core_n has been low for the assumed length, so that power-up
  // values of the reset registers do not count as a reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core)
    if (reset_pulse && low_edges >= 5'd24)
      reset_seen <= 1'b1;

  // Frame size as frame_start found it
  logic [23:0] frame_size;

  always_ff @(posedge clk)
    if (!rst && frame_start)
      frame_size <= {cfg_width, cfg_height};

  `include "mutant_9_control_state.svh"

  assign assume_ok = !(sync_irregular && (rst_core_n || irregular_count >= 2'd2))
                     && (!reset_pulse || low_edges >= 5'd24 || !rst_core_n)
                     && (!core_edge_seen || {cfg_width, cfg_height} == cfg_before || cfg_loaded);

  assign reset_window_ok = (reset_pulse || low_edges == '0) && low_edges <= 5'd24 && window_ok;

  assign assert_ok = !reset_seen || control_ok;

  assign guarantee_ok = !reset_seen
                        || rst
                        || ((!frame_start || !u_packer.active)
                            && (!u_packer.active || {cfg_width, cfg_height} == frame_size));

endmodule

// Stand-in for the core clock, replaced in the proof script
module mutant_9_toggle (
  output logic clk
);

  assign clk = 1'b0;

endmodule
