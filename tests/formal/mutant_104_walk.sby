[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 3
bad: mode bmc
bad: depth 8

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions fse_pkg.sv fse_level_sel_square.sv fse_level_sel_coord.sv fse_level_sel_issue.sv fse_level_sel.sv mutant_104_walk.sv --top mutant_104_walk
prep -top mutant_104_walk
cutpoint w:*u_level_sel.gate_ready w:*u_issue.current_needed w:*u_issue.current_hit w:*u_issue.request_view
bad: cutpoint w:frame_height
add -assume assume_ok
prove: add -assert assert_ok
prove: add -assert guarantee_ok
add -assert height_guarantee_ok

[files]
src/fse_pkg.sv
src/fse_level_sel_square.sv
src/fse_level_sel_coord.sv
src/fse_level_sel_issue.sv
src/fse_level_sel.sv
src/mutant_104_walk.sv
