# Release 2.0: the release 1.2 RTL implemented again from synthesis with a 1.5 GHz core clock
include = ["signoff/fse_1500.limits.toml", "signoff/fse_common.toml", "signoff/fse_grade_1500.toml"]
design = "build/g1500/design/design.json"
patience = 3

[vars]
flow = "build/g1500/flow"
start = "build/flow/final/fse_final.def"

[files]
synth = "$flow/synth/fse_synth.v"
def = "$flow/final/fse_final.def"
gds = "$flow/final/fse_final.gds"

# The grade drops into the chip floorplan with the 1.35 GHz abstract: the same die and pins.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes the released die, core and pin positions, so that its LEF abstract is that of release 1.2"
