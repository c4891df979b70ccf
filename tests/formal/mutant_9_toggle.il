# Core clock of the control lemma: a register on the solver's own step that inverts every step
module \mutant_9_toggle
  wire width 1 output 1 \clk
  wire width 1 \clk_next
  cell $not $toggle_not
    parameter \A_SIGNED 0
    parameter \A_WIDTH 1
    parameter \Y_WIDTH 1
    connect \A \clk
    connect \Y \clk_next
  end
  cell $ff $toggle_ff
    parameter \WIDTH 1
    connect \D \clk_next
    connect \Q \clk
  end
end
