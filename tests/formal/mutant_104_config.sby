[tasks]
prove
bad

[options]
prove: mode prove
bad: mode bmc
bad: depth 10
multiclock on

[engines]
prove: abc pdr
bad: smtbmc yices

[script]
prove: read_slang --ignore-assertions fse_pkg.sv fse_sync.sv fse_cfg_cdc.sv mutant_104_config.sv --top mutant_104_config
bad: read_slang --ignore-assertions -DNO_RESET_LOAD fse_pkg.sv fse_sync.sv fse_cfg_cdc.sv mutant_104_config.sv --top mutant_104_config
prep -top mutant_104_config
add -assert guarantee_ok

[files]
fse_pkg.sv
fse_sync.sv
fse_cfg_cdc.sv
mutant_104_config.sv
