// Miter of the fill unit against mutant 18, its port reset synchronizer released one clk_half
// edge early. The real clock control makes clk, clk_half and rst from a core clock that toggles
// on every global step, and both fill copies share every input. rst_core_n is free at every
// global step, so its asynchronous action between core edges is compared as well.
module mutant_18_miter
  import fse_pkg::*;
(
  input  logic                        rst_core_n,
  input  logic                        div_sync_free,
  input  logic                        disp_vsync,
  input  logic                        done_toggle,
  input  logic                        stream_valid,
  input  logic                        fill_busy,
  input  logic                        rows_filling,
  input  cfg_t                        cfg,
  input  logic [NUM_STREAMS-1:0]      fetch_valid,
  input  logic [NUM_STREAMS-1:0][9:0] fetch_row,
  input  logic [NUM_STREAMS-1:0][5:0] fetch_margin,
  input  logic                        axi_arready,
  input  logic                        axi_rvalid,
  input  logic [127:0]                axi_rdata,
  input  logic [1:0]                  axi_rresp,
  input  logic                        axi_rlast,
  input  logic [3:0]                  axi_rid
);

  logic       clk_core;
  logic       scan_mode;
  logic       first_step;
  logic       div_sync;
  logic       clk;
  logic       clk_half;
  logic       rst;
  logic       capture_enable;
  logic       half_closed;

  // The units' own concurrent assertions are not read, so the checks below are plain wires that
  // the proof script turns into assumptions and assertions.
  (* keep *) logic environment_ok;
  (* keep *) logic port_controls_equal;
  (* keep *) logic outputs_equal;
  (* keep *) logic copies_match;
  (* keep *) logic design_quiet;
  (* keep *) logic enables_differ;
  logic       registers_equal;
  logic [1:0] design_sync;
  logic [1:0] mutant_sync;
  logic       clock_ok;
  logic       state_ok;

  // Core clock, scan mode and reset pulse length
  mutant_18_clock u_clock (
    .rst_core_n(rst_core_n),
    .clk_core(clk_core),
    .scan_mode(scan_mode),
    .first_step(first_step),
    .environment_ok(clock_ok)
  );

  // Divider phase
  // The chip clock controller drives div_sync high for one core cycle in every four (block
  // specification, Divider phase). The counter starts at an arbitrary phase.
`ifdef DIV_SYNC_FREE
  assign div_sync = div_sync_free;
`else
  logic [1:0] div_count;

  always_ff @(posedge clk_core)
    div_count <= div_count + 2'd1;

  assign div_sync = (div_count == 2'd0);
`endif

  // Clock control, connected as in fse_top
  // Inputs from the frame sequencer, the lanes and the fill are free.
  fse_clock_ctrl u_clock_ctrl (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .div_sync(div_sync),
    .scan_mode(scan_mode),
    .disp_vsync(disp_vsync),
    .active_enable(cfg.enable),
    .done_toggle(done_toggle),
    .stream_valid(stream_valid),
    .fill_busy(fill_busy),
    .rows_filling(rows_filling),
    .clk(clk),
    .clk_half(clk_half),
    .clk_quarter(),
    .rst(rst),
    .locked(),
    .phase_mismatch(),
    .config_load(),
    .frame_start(),
    .frame_end(),
    .frame_overrun(),
    .frame_busy(),
    .capture_enable(capture_enable),
    .quad_load_enable(),
    .quad_early_enable(),
    .half_closed(half_closed)
  );

  // Design and mutant
  fse_fill u_design (
    .clk_half, .clk, .clk_core, .rst, .rst_core_n, .scan_mode, .capture_enable, .half_closed, .cfg,
    .fetch_valid, .fetch_row, .fetch_margin,
    .take_valid(), .take_stream(), .take_row(), .fill_busy(),
    .axi_arvalid(), .axi_arready, .axi_araddr(), .axi_arlen(), .axi_arsize(), .axi_arburst(),
    .axi_arid(), .axi_arcache(), .axi_arprot(),
    .axi_rvalid, .axi_rready(), .axi_rdata, .axi_rresp, .axi_rlast, .axi_rid,
    .wr(), .axi_error()
  );

  fse_fill_mutant u_mutant (
    .clk_half, .clk, .clk_core, .rst, .rst_core_n, .scan_mode, .capture_enable, .half_closed, .cfg,
    .fetch_valid, .fetch_row, .fetch_margin,
    .take_valid(), .take_stream(), .take_row(), .fill_busy(),
    .axi_arvalid(), .axi_arready, .axi_araddr(), .axi_arlen(), .axi_arsize(), .axi_arburst(),
    .axi_arid(), .axi_arcache(), .axi_arprot(),
    .axi_rvalid, .axi_rready(), .axi_rdata, .axi_rresp, .axi_rlast, .axi_rid,
    .wr(), .axi_error()
  );

`define SAME(name) (u_design.name == u_mutant.name)

  // Register state
  // Every register of the two copies except the port synchronizer's
  assign registers_equal = `SAME(request_valid) && `SAME(request_row) && `SAME(request_margin)
      && `SAME(take_valid) && `SAME(take_stream) && `SAME(take_row) && `SAME(waited)
      && `SAME(select_valid) && `SAME(select_stream) && `SAME(select_row)
      && `SAME(select_pitch) && `SAME(select_width) && `SAME(select_base)
      && `SAME(product_valid) && `SAME(product_stream) && `SAME(product_low)
      && `SAME(product_high) && `SAME(product_base) && `SAME(product_length)
      && `SAME(ar_valid) && `SAME(axi_araddr) && `SAME(axi_arlen) && `SAME(axi_arid)
      && `SAME(rready) && `SAME(outstanding) && `SAME(row_low) && `SAME(beat)
      && `SAME(half_wr) && `SAME(half_error) && `SAME(wr) && `SAME(captured_error) && `SAME(idle_beat);

  assign design_sync = u_design.u_port_reset.stage_n;
  assign mutant_sync = u_mutant.u_port_reset.stage_n;

  // Both copies start from the same state.
  assign state_ok = !first_step || (registers_equal && design_sync == mutant_sync);

  // Helper invariants
  // The mutant's synchronizer is ahead of the design's by at most its second stage, and only
  // once the first stage of both has been set.
  assign copies_match = registers_equal && mutant_sync[0] == design_sync[0]
      && (!design_sync[1] || mutant_sync[1]) && (!mutant_sync[1] || design_sync[1] || design_sync[0]);

  // Between the first and the second clk_half edge after rst_core_n rises, the design's port
  // controls are still held low by rst. This is the only window in which port_enable differs.
  assign design_quiet = scan_mode || design_sync != 2'b01 || (!u_design.rready && !u_design.ar_valid);

  // The window itself, covered to show that the assumptions allow it
  assign enables_differ = u_design.port_enable != u_mutant.port_enable;

  // Every output at every global step
  assign port_controls_equal = `SAME(axi_arvalid) && `SAME(axi_rready);

  assign outputs_equal = `SAME(take_valid) && `SAME(take_stream) && `SAME(take_row) && `SAME(fill_busy)
      && `SAME(axi_araddr) && `SAME(axi_arlen) && `SAME(axi_arsize) && `SAME(axi_arburst)
      && `SAME(axi_arid) && `SAME(axi_arcache) && `SAME(axi_arprot) && `SAME(wr) && `SAME(axi_error);

  assign environment_ok = clock_ok && state_ok;

endmodule
