# Release 1.2: the release 1.1 layout with the functional ECO of eco/ (flow/revision.tcl)
include = ["signoff/fse.limits.toml", "signoff/fse_common.toml", "signoff/fse_grade_1350.toml"]
design = "build/rev12/design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "build/rev12/synth/fse_synth.v"
def = "$flow/revision/fse_revision.def"
gds = "$flow/revision/fse_revision.gds"

[frozen]
start = "$flow/final/fse_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 adds one gate to the routed release 1.1 layout and moves nothing"

# Targets of the change, from its cone in the netlist: one AND gate in front of one gate input.
# Its two inputs already exist as register outputs, so three nets are rerouted: those two, which
# gain or lose a load, and the gate's own output.
[[goal]]
figure = "cells_added"
max = 1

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
max = 3
