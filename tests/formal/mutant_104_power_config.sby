[tasks]
prove
bad

[options]
prove: mode prove
bad: mode bmc
bad: depth 20
multiclock on

[engines]
prove: abc pdr
bad: smtbmc yices

[script]
prove: read_slang --ignore-assertions fse_pkg.sv fse_sync.sv fse_cfg_cdc.sv mutant_104_power_config.sv --top mutant_104_power_config
bad: read_slang --ignore-assertions -G RESET_LOADS=0 fse_pkg.sv fse_sync.sv fse_cfg_cdc.sv mutant_104_power_config.sv --top mutant_104_power_config
read_verilog -formal mutant_104_power_config_top.v
hierarchy -top mutant_104_power_config_top
proc
flatten
setundef -undriven -anyseq
prep -top mutant_104_power_config_top

[files]
src/fse_pkg.sv
src/fse_sync.sv
src/fse_cfg_cdc.sv
src/mutant_104_power_config.sv
src/mutant_104_power_config_top.v
