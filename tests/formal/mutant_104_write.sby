[tasks]
prove
pdr
reach
bad

[options]
prove: mode prove
prove: depth 24
pdr: mode prove
reach: mode cover
reach: depth 120
bad: mode bmc
bad: depth 120
multiclock on

[engines]
prove: smtbmc yices
pdr: abc pdr
reach: smtbmc yices
bad: smtbmc yices

[script]
read_slang --ignore-assertions fse_pkg.sv fse_reset_sync.sv fse_sync.sv ICGx2_ASAP7_75t_L.v fse_clock_gate.sv fse_clock_ctrl.sv fse_frame_seq.sv fse_fill.sv fakeram_256x128.v fse_sram_256x128.sv fse_bank.sv mutant_104_write.sv --top mutant_104_write
prove: read_verilog -formal mutant_104_clock.v
pdr: read_verilog -formal mutant_104_clock.v
reach: read_verilog -formal -DREACH mutant_104_clock.v
bad: read_verilog -formal -DNO_READ_LEMMA -DGUARANTEES_ONLY mutant_104_clock.v
hierarchy -top mutant_104_clock
proc
flatten
cutpoint w:u_write.u_bank.sram_rdata
setundef -undriven -anyseq
prep -top mutant_104_clock

[files]
fse_pkg.sv
fse_reset_sync.sv
fse_sync.sv
ICGx2_ASAP7_75t_L.v
fse_clock_gate.sv
fse_clock_ctrl.sv
fse_frame_seq.sv
fse_fill.sv
fakeram_256x128.v
fse_sram_256x128.sv
fse_bank.sv
mutant_104_write.sv
mutant_104_clock.v
