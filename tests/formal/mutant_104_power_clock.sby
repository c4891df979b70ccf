[tasks]
prove
bad

[options]
prove: mode prove
bad: mode bmc
bad: depth 12
multiclock on

[engines]
prove: abc pdr
bad: smtbmc yices

[script]
prove: read_slang --ignore-assertions fse_clock_ctrl.sv fse_clock_gate.sv ICGx2_ASAP7_75t_L.v fse_reset_sync.sv fse_sync.sv mutant_104_power_clock.sv --top mutant_104_power_clock
bad: read_slang --ignore-assertions -G START_IN_RESET=0 fse_clock_ctrl.sv fse_clock_gate.sv ICGx2_ASAP7_75t_L.v fse_reset_sync.sv fse_sync.sv mutant_104_power_clock.sv --top mutant_104_power_clock
read_verilog -formal mutant_104_power_clock_top.v
hierarchy -top mutant_104_power_clock_top
proc
flatten
setundef -undriven -anyseq
prep -top mutant_104_power_clock_top

[files]
src/fse_clock_ctrl.sv
src/fse_clock_gate.sv
src/ICGx2_ASAP7_75t_L.v
src/fse_reset_sync.sv
src/fse_sync.sv
src/mutant_104_power_clock.sv
src/mutant_104_power_clock_top.v
