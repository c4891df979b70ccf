// Formal top of the fill lemma: clk_core toggles at every solver step
module mutant_104_power_fill_top;
  reg clk_core = 1'b0;
  always @($global_clock) clk_core <= !clk_core;

  wire clk;
  wire assume_ok;
  wire assert_ok;
  wire guarantee_ok;
  wire cover_ok;

  mutant_104_power_fill u_fill_side (
    .clk_core     (clk_core),
    .probe_clk    (clk),
    .assume_ok    (assume_ok),
    .assert_ok    (assert_ok),
    .guarantee_ok (guarantee_ok),
    .cover_ok     (cover_ok)
  );

  always @* begin
    assume (assume_ok);
    assert (assert_ok);
    assert (guarantee_ok);
    cover (cover_ok);
  end

endmodule
