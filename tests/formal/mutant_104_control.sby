[tasks]
reset
prove
quiet
reach
bad

[options]
reset: mode prove
reset: depth 44
prove: mode prove
prove: depth 2
quiet: mode prove
quiet: depth 44
reach: mode cover
reach: depth 120
bad: mode bmc
bad: depth 110
multiclock on

[engines]
smtbmc yices

[script]
reset: read_slang --ignore-assertions fse_pkg.sv fse_reset_sync.sv fse_sync.sv ICGx2_ASAP7_75t_L.v fse_clock_gate.sv fse_clock_ctrl.sv fse_sram_64x256.sv mutant_9_macro.sv fse_packer.sv fse_frame_seq.sv mutant_104_control.sv --top mutant_104_control --blackboxed-module mutant_9_toggle
prove: read_slang --ignore-assertions fse_pkg.sv fse_reset_sync.sv fse_sync.sv ICGx2_ASAP7_75t_L.v fse_clock_gate.sv fse_clock_ctrl.sv fse_sram_64x256.sv mutant_9_macro.sv fse_packer.sv fse_frame_seq.sv mutant_104_control.sv --top mutant_104_control --blackboxed-module mutant_9_toggle
quiet: read_slang --ignore-assertions fse_pkg.sv fse_reset_sync.sv fse_sync.sv ICGx2_ASAP7_75t_L.v fse_clock_gate.sv fse_clock_ctrl.sv fse_sram_64x256.sv mutant_9_macro.sv fse_packer.sv fse_frame_seq.sv mutant_104_control.sv --top mutant_104_control --blackboxed-module mutant_9_toggle
reach: read_slang --ignore-assertions fse_pkg.sv fse_reset_sync.sv fse_sync.sv ICGx2_ASAP7_75t_L.v fse_clock_gate.sv fse_clock_ctrl.sv fse_sram_64x256.sv mutant_9_macro.sv fse_packer.sv fse_frame_seq.sv mutant_104_control.sv --top mutant_104_control --blackboxed-module mutant_9_toggle
bad: read_slang --ignore-assertions -DNO_CONFIG_LEMMA fse_pkg.sv fse_reset_sync.sv fse_sync.sv ICGx2_ASAP7_75t_L.v fse_clock_gate.sv fse_clock_ctrl.sv fse_sram_64x256.sv mutant_9_macro.sv fse_packer.sv fse_frame_seq.sv mutant_104_control.sv --top mutant_104_control --blackboxed-module mutant_9_toggle
read_rtlil -overwrite mutant_9_toggle.il
prep -top mutant_104_control
cutpoint w:u_packer.row w:u_packer.quad_x w:u_packer.last_x w:u_packer.last_row w:u_packer.run_lane w:u_packer.run_quad w:u_frame_seq.want_fetch
add -assume assume_ok mutant_104_control
reset: add -assert reset_window_ok mutant_104_control
prove: add -assume reset_window_ok mutant_104_control
quiet: add -assume reset_window_ok mutant_104_control
prove: add -assert assert_ok mutant_104_control
quiet: add -assume assert_ok mutant_104_control
quiet: add -assert quiet_window_ok mutant_104_control
quiet: add -assert guarantee_ok mutant_104_control
reach: add -assert assert_ok mutant_104_control
bad: add -assert assert_ok mutant_104_control
reach: add -assert quiet_window_ok mutant_104_control
bad: add -assert quiet_window_ok mutant_104_control
reach: add -assert guarantee_ok mutant_104_control
bad: add -assert guarantee_ok mutant_104_control
bad: add -assert reset_window_ok mutant_104_control
reach: add -cover reach_frame mutant_104_control
reach: add -cover reach_stop mutant_104_control

[files]
fse_pkg.sv
fse_reset_sync.sv
fse_sync.sv
ICGx2_ASAP7_75t_L.v
fse_clock_gate.sv
fse_clock_ctrl.sv
fse_sram_64x256.sv
mutant_9_macro.sv
fse_packer.sv
fse_frame_seq.sv
mutant_104_control.sv
mutant_104_frame.svh
mutant_9_control_state.svh
mutant_9_toggle.il
