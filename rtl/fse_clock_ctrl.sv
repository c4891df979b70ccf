// Clock, reset and frame sequencing on the always-on core clock.
// A 2-bit phase counter follows div_sync and drives the enables of the three root gates, so
// clk_half and clk_quarter are core edges passed in the neighbours' phase. The same enables
// stop all three trees in blanking and open them on disp_vsync, and the core reset is released
// on a quarter-aligned edge once the counter is locked.
module fse_clock_ctrl (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic div_sync,
  input  logic scan_mode,
  input  logic disp_vsync,

  input  logic active_enable,
  input  logic done_toggle,
  input  logic stream_valid,
  input  logic fill_busy,
  input  logic rows_filling,

  output logic clk,
  output logic clk_half,
  output logic clk_quarter,
  output logic rst,
  output logic locked,
  output logic phase_mismatch,
  output logic config_load,
  output logic frame_start,
  output logic frame_end,
  output logic frame_overrun,
  output logic frame_busy,
  output logic capture_enable,
  output logic quad_load_enable
);

  typedef enum logic [1:0] {
    IDLE,
    WAKE,
    CHECK,
    RUN
  } state_t;

  logic       rst_sync_n;
  logic       hold;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       domain_on;
  logic       gate_core_en;
  logic       gate_half_en;
  logic       gate_quarter_en;
  logic       vsync_sync;
  logic       vsync_last;
  logic       vsync_rise;
  logic       done_seen;
  logic       stop_ready;
  state_t     state;

  // Core reset synchronizer
  fse_reset_sync u_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_sync_n)
  );

  assign hold = !rst_sync_n;

  // Divider phase
  // The counter and its lock have no reset: both align at the first div_sync pulse, and
  // rst_core_n must never move the phase.
  assign phase_next = div_sync ? 2'd0 : phase + 2'd1;

  always_ff @(posedge clk_core) begin
    phase <= phase_next;
    if (div_sync)
      locked <= 1'b1;
    else if (phase == 2'd3)
      locked <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (hold)
      phase_mismatch <= 1'b0;
    else
      phase_mismatch <= locked && (div_sync != (phase == 2'd3));
  end

  // Reset release
  // Leaving reset after a phase-3 edge makes the next edge, a quarter edge, the first one that
  // every domain sees out of reset.
  always_ff @(posedge clk_core) begin
    if (hold)
      rst <= 1'b1;
    else if (locked && phase == 2'd2)
      rst <= 1'b0;
  end

  // Gate enables
  // Each enable is registered for the edge after the one being computed, so the gate's latch
  // sees a steady value through the low phase before it.
  assign domain_on = (state != IDLE) || rst || hold;

  always_ff @(posedge clk_core) begin
    gate_core_en <= domain_on;
    gate_half_en <= domain_on && phase_next[0];
    gate_quarter_en <= domain_on && (phase_next == 2'd3);
    capture_enable <= !phase_next[0];
    quad_load_enable <= (phase_next == 2'd2);
  end

  fse_clock_gate u_gate_core (
    .clk(clk_core),
    .enable(gate_core_en),
    .test_enable(scan_mode),
    .gated_clock(clk)
  );

  fse_clock_gate u_gate_half (
    .clk(clk_core),
    .enable(gate_half_en),
    .test_enable(scan_mode),
    .gated_clock(clk_half)
  );

  fse_clock_gate u_gate_quarter (
    .clk(clk_core),
    .enable(gate_quarter_en),
    .test_enable(scan_mode),
    .gated_clock(clk_quarter)
  );

  // Frame sync
  fse_sync u_vsync_sync (
    .clk(clk_core),
    .rst(hold),
    .d(disp_vsync),
    .q(vsync_sync)
  );

  always_ff @(posedge clk_core) begin
    if (hold)
      vsync_last <= 1'b0;
    else
      vsync_last <= vsync_sync;
  end

  assign vsync_rise = vsync_sync && !vsync_last;

  // Run and stop
  // The gates close only when the last quad has been taken, a quarter edge has clocked
  // pix_valid low and neither the fill nor a bank write is still in flight.
  assign stop_ready = (done_toggle != done_seen) && !stream_valid && !fill_busy && !rows_filling;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      state <= IDLE;
      config_load <= 1'b0;
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      frame_overrun <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      config_load <= 1'b0;
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      frame_overrun <= vsync_rise && (state != IDLE);
      case (state)
        IDLE: begin
          if (vsync_rise) begin
            state <= WAKE;
            config_load <= 1'b1;
          end
        end
        WAKE: begin
          state <= CHECK;
        end
        CHECK: begin
          if (active_enable) begin
            state <= RUN;
            frame_start <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        RUN: begin
          if (stop_ready) begin
            state <= IDLE;
            frame_end <= 1'b1;
            done_seen <= done_toggle;
          end
        end
      endcase
    end
  end

  // Registered, because it crosses to the APB clock through a synchronizer.
  always_ff @(posedge clk_core) begin
    frame_busy <= (state != IDLE);
  end

  // Checks
  capture_phase: assert property (@(posedge clk_core) disable iff (!locked) capture_enable |-> !phase[0])
    else $error("fill capture enabled outside the cycle after a clk_half edge");

  quad_load_phase: assert property (@(posedge clk_core) disable iff (!locked) quad_load_enable |-> phase == 2'd2)
    else $error("quad register load enabled outside the cycle before a clk_quarter edge");

  ports_idle_when_closed: assert property (@(posedge clk_core) disable iff (rst || hold)
      (state == IDLE) |-> !stream_valid && !fill_busy)
    else $error("clock gates closed while a port control is active");

endmodule
