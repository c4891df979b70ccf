// Configuration crossing: the active set changes only at a core edge with config_load or the
// core reset
module mutant_104_power_config
  import fse_pkg::*;
#(
  parameter bit RESET_LOADS = 1'b1
) (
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

  cfg_t cfg;

  fse_cfg_cdc u_cfg_cdc (
    .clk_apb                (clk_apb),
    .rst_apb                (rst_apb),
    .shadow                 (shadow),
    .commit                 (commit),
    .commit_pending         (),
    .commit_queued          (),
    .status_update          (),
    .status_events          (),
    .status_frame_count     (),
    .status_underflow_count (),
    .status_core_reset      (),
    .status_locked          (),
    .status_active_enable   (),
    .status_frame_busy      (),
    .clk_core               (clk_core),
    .rst_core               (rst_core),
    .config_load            (config_load),
    .frame_end              (frame_end),
    .frame_overrun          (frame_overrun),
    .phase_mismatch         (phase_mismatch),
    .axi_error              (axi_error),
    .underflow_count        (underflow_count),
    .locked                 (locked),
    .frame_busy             (frame_busy),
    .active                 (cfg)
  );

  // The same ghosts as in the fill lemma, over the whole set
  // The bad task leaves the reset out of load_q, which must fail because the reset clears the set.
  logic config_seen = 1'b0;
  logic load_q;
  cfg_t cfg_q;

  always_ff @(posedge clk_core) begin
    config_seen <= 1'b1;
    load_q <= config_load || (RESET_LOADS && rst_core);
    cfg_q <= cfg;
  end

  assign guarantee_ok = !config_seen || load_q || cfg == cfg_q;

endmodule
