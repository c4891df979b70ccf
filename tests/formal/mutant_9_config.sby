[tasks]
prove

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --ignore-assertions fse_pkg.sv fse_sync.sv fse_cfg_cdc.sv mutant_9_config.sv --top mutant_9_config
prep -top mutant_9_config
add -assert guarantee_ok

[files]
src/fse_pkg.sv
src/fse_sync.sv
src/fse_cfg_cdc.sv
src/mutant_9_config.sv
