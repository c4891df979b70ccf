[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 3
bad: mode bmc
bad: depth 6
multiclock on

[engines]
prove: smtbmc yices
bad: smtbmc yices

[script]
read_slang --ignore-assertions fse_pkg.sv fse_reset_sync.sv fse_sram_64x256.sv fakeram7_64x256.v fse_lerp.sv fse_bilinear.sv fse_lane.sv fse_packer.sv fse_packer_mutant.sv mutant_9_miter.sv --top mutant_9_miter
prep -top mutant_9_miter
cutpoint w:u_*.g_packer.u_packer.u_buf*.u_macro.rd_out
add -assume assume_ok
add -assert assert_ok
prove: add -assert state_ok

[files]
src/fse_pkg.sv
src/fse_reset_sync.sv
src/fse_sram_64x256.sv
src/fakeram7_64x256.v
src/fse_lerp.sv
src/fse_bilinear.sv
src/fse_lane.sv
src/fse_packer.sv
src/fse_packer_mutant.sv
src/mutant_9_miter.sv
