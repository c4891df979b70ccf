# Release 2.3: the release 2.2 RTL with the mends of the AXI4 read port and the pixel stream,
# implemented again from synthesis at 1.5 GHz on release 1.2's die and pins, with islands of tied-off
# spare cells added to its routed database (flow/spare.tcl)
include = ["signoff/fse_1500.limits.toml", "signoff/fse_common.toml", "signoff/fse_grade_1500.toml"]
design = "$design/design.json"
patience = 3

[vars]
design = "build/g1500/design"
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
reason = "the spare stage adds tied-off spares to the routed layout and moves no cell; its spare flops are new registers whose clock pins are tied low"

# Targets of the insertion, from the cover of the islands (120 islands of 12 spares and 2 ties, two
# tie nets each), fixed before the first full run
[[goal]]
figure = "cells_added"
min = 1680
max = 1680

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
max = 240
