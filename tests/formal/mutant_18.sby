[tasks]
lemma pdr periodic
lemma_free pdr free
prove induction periodic
prove_free induction free
short_pulse pulse periodic
window cover periodic
reach deep periodic

[options]
pdr: mode prove
induction: mode prove
induction: depth 4
pulse: mode bmc
pulse: depth 8
deep: mode bmc
deep: depth 300
cover: mode cover
cover: depth 240
multiclock on

[engines]
pdr: abc pdr
induction: smtbmc yices
pulse: smtbmc yices
cover: smtbmc yices
deep: abc bmc3

[script]
pulse: read_verilog -formal -D RESET_LOW_EDGES=0 mutant_18_clock.v
~pulse: read_verilog -formal mutant_18_clock.v
periodic: read_slang --ignore-assertions --top mutant_18_miter fse_pkg.sv fse_reset_sync.sv fse_sync.sv fse_clock_gate.sv fse_clock_ctrl.sv fse_fill.sv ICGx2_ASAP7_75t_L.v fse_fill_mutant.sv fse_reset_sync_mutant.sv mutant_18.sv
free: read_slang --ignore-assertions --top mutant_18_miter -D DIV_SYNC_FREE fse_pkg.sv fse_reset_sync.sv fse_sync.sv fse_clock_gate.sv fse_clock_ctrl.sv fse_fill.sv ICGx2_ASAP7_75t_L.v fse_fill_mutant.sv fse_reset_sync_mutant.sv mutant_18.sv
add -assume environment_ok mutant_18_miter
# design_quiet is proved by the lemma tasks on this same miter and assumed by the induction
# tasks, which also prove the helper invariant copies_match.
pdr: add -assert design_quiet mutant_18_miter
induction: add -assume design_quiet mutant_18_miter
induction: add -assert copies_match mutant_18_miter
cover: add -cover enables_differ mutant_18_miter
induction: add -assert port_controls_equal mutant_18_miter
induction: add -assert outputs_equal mutant_18_miter
pulse: add -assert port_controls_equal mutant_18_miter
pulse: add -assert outputs_equal mutant_18_miter
deep: add -assert port_controls_equal mutant_18_miter
deep: add -assert outputs_equal mutant_18_miter
prep -top mutant_18_miter

[files]
src/fse_pkg.sv
src/fse_reset_sync.sv
src/fse_sync.sv
src/fse_clock_gate.sv
src/fse_clock_ctrl.sv
src/fse_fill.sv
src/ICGx2_ASAP7_75t_L.v
src/fse_fill_mutant.sv
src/fse_reset_sync_mutant.sv
src/mutant_18.sv
src/mutant_18_clock.v
