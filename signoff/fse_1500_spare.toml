# Release 2.1: the release 2.0 layout with islands of tied-off spare cells (flow/spare.tcl)
include = ["signoff/fse_1500.limits.toml", "signoff/fse_common.toml", "signoff/fse_grade_1500.toml"]
design = "build/g1500/design/design.json"
patience = 3

[vars]
flow = "build/g1500/flow"

[files]
synth = "$flow/synth/fse_synth.v"
def = "$flow/spare/fse_spare.def"
gds = "$flow/spare/fse_spare.gds"

# The spare flops show as added registers under logic and as added sinks on their tie cells under
# clock_tree; the spare gates and ties show under no kept item, so the goals below bound them.
[frozen]
start = "$flow/final/fse_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_i*_dff*"]
reason = "release 2.1 adds tied-off spares to the routed release 2.0 layout and moves no cell; its spare flops are new registers whose clock pins are tied low"

# Targets of the insertion, from the plan of the islands (124 islands of 12 spares and 2 ties, two
# tie nets each), fixed before the first full run
[[goal]]
figure = "cells_added"
min = 1736
max = 1736

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 248
