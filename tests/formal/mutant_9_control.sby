[tasks]
reset
prove

[options]
mode prove
multiclock on
reset: depth 44
prove: depth 2

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions fse_pkg.sv fse_reset_sync.sv fse_sync.sv ICGx2_ASAP7_75t_L.v fse_clock_gate.sv fse_clock_ctrl.sv fse_sram_64x256.sv mutant_9_macro.sv fse_packer.sv mutant_9_control.sv --top mutant_9_control --blackboxed-module mutant_9_toggle
read_rtlil -overwrite mutant_9_toggle.il
prep -top mutant_9_control
cutpoint w:u_packer.row w:u_packer.quad_x w:u_packer.last_x w:u_packer.last_row w:u_packer.run_lane w:u_packer.run_quad
add -assume assume_ok mutant_9_control
reset: add -assert reset_window_ok mutant_9_control
prove: add -assume reset_window_ok mutant_9_control
prove: add -assert assert_ok mutant_9_control
prove: add -assert guarantee_ok mutant_9_control

[files]
src/fse_pkg.sv
src/fse_reset_sync.sv
src/fse_sync.sv
src/ICGx2_ASAP7_75t_L.v
src/fse_clock_gate.sv
src/fse_clock_ctrl.sv
src/fse_sram_64x256.sv
src/mutant_9_macro.sv
src/fse_packer.sv
src/mutant_9_control.sv
src/mutant_9_control_state.svh
src/mutant_9_toggle.il
