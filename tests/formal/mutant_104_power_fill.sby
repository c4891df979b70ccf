[tasks]
prove
cover
bad

[options]
prove: mode prove
prove: depth 16
cover: mode cover
cover: depth 90
bad: mode bmc
bad: depth 90
multiclock on

[engines]
smtbmc yices

[script]
~bad: read_slang --ignore-assertions fse_pkg.sv fse_clock_ctrl.sv fse_clock_gate.sv ICGx2_ASAP7_75t_L.v fse_reset_sync.sv fse_sync.sv fse_frame_seq.sv fse_fill.sv fse_bank.sv fse_sram_256x128.sv mutant_104_power_sram.sv mutant_104_power_fill.sv --top mutant_104_power_fill
bad: read_slang --ignore-assertions -G LAST_RULE=0 fse_pkg.sv fse_clock_ctrl.sv fse_clock_gate.sv ICGx2_ASAP7_75t_L.v fse_reset_sync.sv fse_sync.sv fse_frame_seq.sv fse_fill.sv fse_bank.sv fse_sram_256x128.sv mutant_104_power_sram.sv mutant_104_power_fill.sv --top mutant_104_power_fill
read_verilog -formal mutant_104_power_fill_top.v
hierarchy -top mutant_104_power_fill_top
proc
flatten
setundef -undriven -anyseq
prep -top mutant_104_power_fill_top

[files]
src/fse_pkg.sv
src/fse_clock_ctrl.sv
src/fse_clock_gate.sv
src/ICGx2_ASAP7_75t_L.v
src/fse_reset_sync.sv
src/fse_sync.sv
src/fse_frame_seq.sv
src/fse_fill.sv
src/fse_bank.sv
src/fse_sram_256x128.sv
src/mutant_104_power_sram.sv
src/mutant_104_power_fill.sv
src/mutant_104_power_fill_top.v
