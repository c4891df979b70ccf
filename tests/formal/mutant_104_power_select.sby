[tasks]
prove
cover
bad

[options]
prove: mode prove
prove: depth 3
cover: mode cover
cover: depth 30
bad: mode bmc
bad: depth 30

[engines]
smtbmc yices

[script]
~bad: read_slang --ignore-assertions fse_pkg.sv fse_level_sel_square.sv fse_level_sel_coord.sv fse_level_sel_issue.sv fse_level_sel.sv mutant_104_power_select.sv --top mutant_104_power_select
bad: read_slang --ignore-assertions -G CFG_RULE=0 fse_pkg.sv fse_level_sel_square.sv fse_level_sel_coord.sv fse_level_sel_issue.sv fse_level_sel.sv mutant_104_power_select.sv --top mutant_104_power_select
prep -top mutant_104_power_select
memory_map
opt -fast
cutpoint w:*u_level_sel.gate_ready w:*u_level_sel.radius_sq w:*u_level_sel.blend w:*u_level_sel.square_x w:*u_level_sel.square_y
cutpoint w:*u_level_sel.band_distance w:*u_level_sel.product_low w:*u_level_sel.product_high
cutpoint w:*u_base_v.texel w:*u_base_v.frac w:*u_base_v.step w:*u_coarse_u.texel w:*u_coarse_u.frac w:*u_coarse_u.step
cutpoint w:*u_coarse_v.texel w:*u_coarse_v.frac w:*u_coarse_v.step
cutpoint w:*u_issue.current_hit w:*u_issue.ring_unreferenced w:*u_issue.other_bank_busy
add -assume assume_ok
~cover: add -assert assert_ok
~cover: add -assert guarantee_ok
cover: add -cover cover_ok

[files]
src/fse_pkg.sv
src/fse_level_sel_square.sv
src/fse_level_sel_coord.sv
src/fse_level_sel_issue.sv
src/fse_level_sel.sv
src/mutant_104_power_select.sv
src/mutant_9_frame.svh
