// Configuration and status crossing between the APB clock and the always-on core clock.
// A commit copies the shadow set into the held set and raises a 4-phase request, and the core
// loads its active set from the held set at the next frame start while the request is up. Status
// travels back the same way: the core snapshots its counters and events into a hold register
// and the APB side samples it only under the synchronized request.
module fse_cfg_cdc
  import fse_pkg::*;
(
  input  logic        clk_apb,
  input  logic        rst_apb,
  input  cfg_t        shadow,
  input  logic        commit,
  output logic        commit_pending,
  output logic        commit_queued,
  output logic        status_update,
  output logic [5:0]  status_events,
  output logic [15:0] status_frame_count,
  output logic [15:0] status_underflow_count,
  output logic        status_core_reset,
  output logic        status_locked,
  output logic        status_active_enable,
  output logic        status_frame_busy,

  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        config_load,
  input  logic        frame_end,
  input  logic        frame_overrun,
  input  logic        phase_mismatch,
  input  logic        axi_error,
  input  logic [15:0] underflow_count,
  input  logic        locked,
  input  logic        frame_busy,
  output cfg_t        active
);

  localparam int EVENT_FRAME_DONE = 0;
  localparam int EVENT_AXI_ERROR = 1;
  localparam int EVENT_UNDERFLOW = 2;
  localparam int EVENT_PHASE_MISMATCH = 3;
  localparam int EVENT_COMMIT_TAKEN = 4;
  localparam int EVENT_FRAME_OVERRUN = 5;

  cfg_t        held;
  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        taken;
  logic        pending_after_take;
  logic        copy;
  logic        take;

  logic [5:0]  events;
  logic [5:0]  new_events;
  logic [15:0] frame_count;
  logic [15:0] last_underflow;
  logic        dirty;
  logic        send;
  logic        status_request;
  logic        status_request_sync;
  logic        status_acknowledge;
  logic        status_acknowledge_sync;
  logic [5:0]  hold_events;
  logic [15:0] hold_frame_count;
  logic [15:0] hold_underflow;

  // Commit, APB side
  // A commit taken by the core in the same cycle as a new COMMIT write is followed by a copy of
  // the shadow set, so the new commit is never lost.
  fse_sync u_acknowledge_sync (
    .clk(clk_apb),
    .rst(rst_apb),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  assign taken = request && acknowledge_sync;
  assign pending_after_take = taken ? commit_queued : commit_pending;
  assign copy = (taken && commit_queued) || (commit && !pending_after_take);

  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      request <= 1'b0;
      commit_pending <= 1'b0;
      commit_queued <= 1'b0;
    end else begin
      commit_pending <= pending_after_take || commit;
      commit_queued <= !taken && (commit_queued || (commit && commit_pending));
      if (taken)
        request <= 1'b0;
      else if (commit_pending && !acknowledge_sync)
        request <= 1'b1;
    end
  end

  // The held set has no reset: rst_apb_n alone must leave it for a frame start in flight.
  always_ff @(posedge clk_apb) begin
    if (copy)
      held <= shadow;
  end

  // Commit, core side
  fse_sync u_request_sync (
    .clk(clk_core),
    .rst(rst_core),
    .d(request),
    .q(request_sync)
  );

  assign take = config_load && request_sync && !acknowledge;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      active <= '0;
      acknowledge <= 1'b0;
    end else begin
      if (take) begin
        active <= held;
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Status, core side
  // dirty resets to 1 so that the cleared counters reach APB after every core reset.
  always_comb begin
    new_events = '0;
    new_events[EVENT_FRAME_DONE] = frame_end;
    new_events[EVENT_AXI_ERROR] = axi_error;
    new_events[EVENT_UNDERFLOW] = frame_end && (underflow_count != '0);
    new_events[EVENT_PHASE_MISMATCH] = phase_mismatch;
    new_events[EVENT_COMMIT_TAKEN] = take;
    new_events[EVENT_FRAME_OVERRUN] = frame_overrun;
  end

  fse_sync u_status_acknowledge_sync (
    .clk(clk_core),
    .rst(rst_core),
    .d(status_acknowledge),
    .q(status_acknowledge_sync)
  );

  assign send = !status_request && !status_acknowledge_sync && (dirty || (events != '0));

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      events <= '0;
      frame_count <= '0;
      last_underflow <= '0;
      dirty <= 1'b1;
      status_request <= 1'b0;
    end else begin
      if (frame_end) begin
        frame_count <= frame_count + 16'd1;
        last_underflow <= underflow_count;
      end
      if (send) begin
        events <= new_events;
        dirty <= frame_end;
        status_request <= 1'b1;
      end else begin
        events <= events | new_events;
        dirty <= dirty || frame_end;
        if (status_acknowledge_sync)
          status_request <= 1'b0;
      end
    end
  end

  // The hold register has no reset, so a core reset never changes it under a request that APB
  // may still be sampling.
  always_ff @(posedge clk_core) begin
    if (send) begin
      hold_events <= events;
      hold_frame_count <= frame_count;
      hold_underflow <= last_underflow;
    end
  end

  // Status, APB side
  fse_sync u_status_request_sync (
    .clk(clk_apb),
    .rst(rst_apb),
    .d(status_request),
    .q(status_request_sync)
  );

  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      status_acknowledge <= 1'b0;
      status_update <= 1'b0;
    end else begin
      status_update <= status_request_sync && !status_acknowledge;
      if (status_request_sync)
        status_acknowledge <= 1'b1;
      else
        status_acknowledge <= 1'b0;
    end
  end

  assign status_events = hold_events;
  assign status_frame_count = hold_frame_count;
  assign status_underflow_count = hold_underflow;

  // Status levels
  fse_sync u_core_reset_sync (
    .clk(clk_apb),
    .rst(rst_apb),
    .d(rst_core),
    .q(status_core_reset)
  );

  fse_sync u_locked_sync (
    .clk(clk_apb),
    .rst(rst_apb),
    .d(locked),
    .q(status_locked)
  );

  fse_sync u_enable_sync (
    .clk(clk_apb),
    .rst(rst_apb),
    .d(active.enable),
    .q(status_active_enable)
  );

  fse_sync u_frame_busy_sync (
    .clk(clk_apb),
    .rst(rst_apb),
    .d(frame_busy),
    .q(status_frame_busy)
  );

endmodule
