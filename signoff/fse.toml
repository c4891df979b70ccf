# Release 1.3: the release 1.2 RTL with the mends of the AXI4 read port and the pixel stream,
# implemented again from synthesis on release 1.2's die and pins
include = ["signoff/fse.limits.toml", "signoff/fse_common.toml", "signoff/fse_grade_1350.toml"]
design = "$design/design.json"
patience = 3

# A trial layout in another build folder: -D flow=build/NAME
[vars]
design = "build/design"
flow = "build/flow"

[files]
synth = "$flow/synth/fse_synth.v"
def = "$flow/final/fse_final.def"
gds = "$flow/final/fse_final.gds"
