// Formal top of the clock lemma: clk_core toggles at every solver step
module mutant_104_power_clock_top;
  reg clk_core = 1'b0;
  always @($global_clock) clk_core <= !clk_core;

  wire clk;
  wire assume_ok;
  wire guarantee_ok;

  mutant_104_power_clock u_clock (
    .clk_core     (clk_core),
    .probe_clk    (clk),
    .assume_ok    (assume_ok),
    .guarantee_ok (guarantee_ok)
  );

  always @* begin
    assume (assume_ok);
    assert (guarantee_ok);
  end

endmodule
