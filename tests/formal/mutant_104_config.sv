// Configuration crossing lemma of mutant 104: the whole active set changes only at a core edge
// with config_load or the core reset. Both clocks and every input are free.
module mutant_104_config
  import fse_pkg::*;
(
  input  logic        clk_apb,
  input  logic        rst_apb,
  input  cfg_t        shadow,
  input  logic        commit,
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
  output logic        guarantee_ok
);

  logic        commit_pending;
  logic        commit_queued;
  logic        status_update;
  logic [5:0]  status_events;
  logic [15:0] status_frame_count;
  logic [15:0] status_underflow_count;
  logic        status_core_reset;
  logic        status_locked;
  logic        status_active_enable;
  logic        status_frame_busy;
  cfg_t        active;

  fse_cfg_cdc u_cfg_cdc (.*);

  logic core_edge_seen = 1'b0;
  cfg_t cfg_before;
  logic cfg_loaded;

  // The bad variant leaves the reset out, which must fail because the reset clears the set.
  always_ff @(posedge clk_core) begin
    core_edge_seen <= 1'b1;
    cfg_before <= active;
`ifdef NO_RESET_LOAD
    cfg_loaded <= config_load;
`else
    cfg_loaded <= config_load || rst_core;
`endif
  end

  assign guarantee_ok = !core_edge_seen || active == cfg_before || cfg_loaded;

endmodule
