[tasks]
walker steps
lane0 steps
lane1 steps
lane2 steps
release steps
walk_order steps
held0 steps
held1 steps
held2 steps
guarantee steps
reach
bad

[options]
steps: mode prove
steps: depth 1
reach: mode cover
reach: depth 48
bad: mode bmc
bad: depth 12

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions fse_pkg.sv fse_level_sel_square.sv fse_level_sel_coord.sv fse_level_sel_issue.sv fse_level_sel.sv mutant_104_order.sv --top mutant_104_order
prep -top mutant_104_order
cutpoint w:*u_level_sel.gate_ready w:*u_level_sel.radius_sq w:*u_level_sel.blend w:*u_issue.complete
cutpoint w:*u_base_u.texel w:*u_base_v.texel w:*u_coarse_u.texel w:*u_coarse_v.texel
bad: cutpoint w:*u_level_sel.walk_sample_q
memory_map
opt -full
splitcells
opt_clean
add -assume assume_ok
walker: add -assert walker_checked
lane0: add -assume walker_checked
lane0: add -assert lane0_checked
lane1: add -assume walker_checked
lane1: add -assert lane1_checked
lane2: add -assume walker_checked
lane2: add -assert lane2_checked
release: add -assume walker_checked
release: add -assume lane0_checked
release: add -assume lane1_checked
release: add -assume lane2_checked
release: add -assert release_checked
walk_order: add -assume assert_ok
walk_order: add -assert walk_order_checked
held0: add -assume assert_ok
held0: add -assert held0_checked
held1: add -assume assert_ok
held1: add -assert held1_checked
held2: add -assume assert_ok
held2: add -assert held2_checked
guarantee: add -assume walk_order_checked
guarantee: add -assume held0_checked
guarantee: add -assume held1_checked
guarantee: add -assume held2_checked
guarantee: add -assert guarantee_ok
reach: add -cover release_moved
bad: add -assert guarantee_ok

[files]
src/fse_pkg.sv
src/fse_level_sel_square.sv
src/fse_level_sel_coord.sv
src/fse_level_sel_issue.sv
src/fse_level_sel.sv
src/mutant_104_order.sv
