[tasks]
prove
bad

[options]
prove: mode prove
bad: mode bmc
bad: depth 6

[engines]
prove: abc pdr
bad: smtbmc z3

[script]
read_slang --ignore-assertions fse_pkg.sv fse_sram_256x128.sv fakeram_256x128.v fse_bank.sv fse_bank_mutant.sv mutant_104_bank.sv --top mutant_104_bank
hierarchy -top mutant_104_bank
flatten
cutpoint w:u_design.sram_rdata
connect -set u_mutant.sram_rdata u_design.sram_rdata
opt_clean
prep -top mutant_104_bank
add -assume assume_ok
add -assert assert_ok

[files]
fse_pkg.sv
fse_sram_256x128.sv
fakeram_256x128.v
fse_bank.sv
fse_bank_mutant.sv
mutant_104_bank.sv
