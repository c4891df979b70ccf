// Clock control: from a start with rst_core_n asserted, bank 1's clock has at most one edge
// before the first edge with rst high
module mutant_104_power_clock #(
  parameter bit START_IN_RESET = 1'b1
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic div_sync,
  input  logic disp_vsync,
  input  logic active_enable,
  input  logic done_toggle,
  input  logic stream_valid,
  input  logic fill_busy,
  input  logic rows_filling,
  output logic probe_clk,
  output logic assume_ok,
  output logic guarantee_ok
);

  logic clk;
  logic rst;

  fse_clock_ctrl u_clock_ctrl (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .div_sync         (div_sync),
    .scan_mode        (1'b0),
    .disp_vsync       (disp_vsync),
    .active_enable    (active_enable),
    .done_toggle      (done_toggle),
    .stream_valid     (stream_valid),
    .fill_busy        (fill_busy),
    .rows_filling     (rows_filling),
    .clk              (clk),
    .clk_half         (),
    .clk_quarter      (),
    .rst              (rst),
    .locked           (),
    .phase_mismatch   (),
    .config_load      (),
    .frame_start      (),
    .frame_end        (),
    .frame_overrun    (),
    .frame_busy       (),
    .capture_enable   (),
    .quad_load_enable ()
  );

  assign probe_clk = clk;

  // First reset
  // The block specification (Resets) asks for at least 108 core cycles. We assume 4 from the
  // start of the trace, and nothing about div_sync. The bad task starts out of reset, which
  // must fail.
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk_core)
    if (reset_cycles != 3'd4)
      reset_cycles <= reset_cycles + 3'd1;

  assign assume_ok = !START_IN_RESET || reset_cycles == 3'd4 || !rst_core_n;

  // The bank miter's ghosts on clk: first is high until the first clk edge, and reset_seen
  // from the first clk edge with rst high
  logic first = 1'b1;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (rst)
      reset_seen <= 1'b1;
  end

  assign guarantee_ok = first || reset_seen || rst;

endmodule
