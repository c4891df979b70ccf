include = ["signoff/fse.limits.toml", "signoff/fse_common.toml", "signoff/fse_grade_1350.toml"]
design = "design.json"
patience = 3

# A trial layout in another build folder: -D flow=build/NAME
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/fse_synth.v"
def = "$flow/final/fse_final.def"
gds = "$flow/final/fse_final.gds"
