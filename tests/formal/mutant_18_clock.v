// Registers of the miter that step with the global formal clock
`ifndef RESET_LOW_EDGES
`define RESET_LOW_EDGES 108
`endif

module mutant_18_clock (
  input  wire rst_core_n,
  output reg  clk_core,
  output reg  scan_mode,
  output reg  first_step,
  output wire environment_ok
);

  reg       rst_core_n_last;
  reg [6:0] low_edges;

  initial begin
    first_step = 1'b1;
    rst_core_n_last = 1'b0;
    low_edges = 7'd0;
  end

  // The core clock toggles on every step and starts at an arbitrary level.
  always @($global_clock)
    clk_core <= !clk_core;

  // scan_mode is a static pin (interface specification, Ports), so it keeps its arbitrary
  // power-up value.
  always @($global_clock)
    scan_mode <= scan_mode;

  // Reset pulse length
  // "Each reset must be held low for at least 80 ns (8 clk_apb cycles, which is 108 clk_core
  // cycles) with both clocks and div_sync running" (block specification, Resets). We count the
  // core edges seen while rst_core_n is low and assume at least 108 before it may rise. The
  // first step is left out of the count, since no earlier clock level exists to make it an edge.
  always @($global_clock) begin
    first_step <= 1'b0;
    rst_core_n_last <= rst_core_n;
    if (rst_core_n)
      low_edges <= 7'd0;
    else if (clk_core && !first_step && low_edges != 7'd127)
      low_edges <= low_edges + 7'd1;
  end

  // The comparison starts at the first reset, so rst_core_n is low in the first step.
  assign environment_ok = (!first_step || !rst_core_n)
      && (!(rst_core_n && !rst_core_n_last) || low_edges >= `RESET_LOW_EDGES);

endmodule
