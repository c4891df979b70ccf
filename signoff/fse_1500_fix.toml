# Release 2.2: the APB error interrupt built from spares on the release 2.1 layout, in metal only
include = ["signoff/fse_1500.limits.toml", "signoff/fse_common.toml", "signoff/fse_grade_1500.toml"]
design = "$design/design.json"
patience = 3

[vars]
flow = "build/g1500/flow"
design = "build/g1500/design22"

[files]
synth = "$design/synth/fse_synth.v"
def = "$flow/fix/fse_fix.def"
gds = "$flow/fix/fse_fix.gds"

# The fix changes metal and vias only, so the cells and fill of release 2.1 stand as they were.
[frozen]
start = "$flow/spare/fse_spare.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 2.2 is a metal-only change of the release 2.1 layout: no cell is added, removed, moved or resized, and the die and pins stay those of the LEF abstract"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The nets that the stage changes: 20 new nets (18 gate outputs and the two flops' outputs) and 25
# existing nets that gain or lose a pin, the tie nets of the three islands among them
# (flow/fix.tcl writes them to change.txt; the run record lists them)
[[goal]]
figure = "nets_rerouted"
max = 45
