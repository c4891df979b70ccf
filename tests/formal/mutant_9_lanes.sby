[tasks]
prove

[options]
mode prove
depth 3

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions fse_pkg.sv fse_reset_sync.sv fse_sram_64x256.sv fakeram7_64x256.v fse_lerp.sv fse_bilinear.sv fse_lane.sv fse_packer.sv mutant_9_lanes.sv --top mutant_9_lanes
prep -top mutant_9_lanes
cutpoint w:*u_packer.room w:*u_lane.slots_ready
add -assume assume_ok
add -assert assert_ok
add -assert guarantee_ok

[files]
src/fse_pkg.sv
src/fse_reset_sync.sv
src/fse_sram_64x256.sv
src/fakeram7_64x256.v
src/fse_lerp.sv
src/fse_bilinear.sv
src/fse_lane.sv
src/fse_packer.sv
src/mutant_9_lanes.sv
src/mutant_9_frame.svh
