[tasks]
prove

[options]
mode prove
depth 3

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions fse_pkg.sv fse_level_sel_square.sv fse_level_sel_coord.sv fse_level_sel_issue.sv fse_level_sel.sv mutant_9_select.sv --top mutant_9_select
prep -top mutant_9_select
cutpoint w:*u_level_sel.gate_ready w:*u_issue.current_needed w:*u_issue.current_hit w:*u_issue.request_view
add -assume assume_ok
add -assert assert_ok
add -assert guarantee_ok

[files]
src/fse_pkg.sv
src/fse_level_sel_square.sv
src/fse_level_sel_coord.sv
src/fse_level_sel_issue.sv
src/fse_level_sel.sv
src/mutant_9_select.sv
src/mutant_9_frame.svh
