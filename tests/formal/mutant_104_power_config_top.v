// Formal top of the configuration lemma: clk_core toggles at every solver step, clk_apb is free
module mutant_104_power_config_top;
  reg clk_core = 1'b0;
  always @($global_clock) clk_core <= !clk_core;

  wire guarantee_ok;

  mutant_104_power_config u_config (
    .clk_core     (clk_core),
    .guarantee_ok (guarantee_ok)
  );

  always @*
    assert (guarantee_ok);

endmodule
