[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 4
bad: mode bmc
bad: depth 10

[engines]
smtbmc z3

[script]
read_slang --ignore-assertions fse_pkg.sv fse_sram_256x128.sv mutant_104_power_sram.sv fse_bank.sv fse_bank_mutant.sv mutant_104_power_bank.sv --top mutant_104_power_bank
hierarchy -top mutant_104_power_bank
proc
flatten
setundef -undriven -anyseq
prep -top mutant_104_power_bank
add -assume assume_ok
prove: add -assume assume_written
add -assert assert_outputs
prove: add -assert assert_ok

[files]
src/fse_pkg.sv
src/fse_sram_256x128.sv
src/mutant_104_power_sram.sv
src/fse_bank.sv
src/fse_bank_mutant.sv
src/mutant_104_power_bank.sv
