include = "signoff/fse.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/fse_synth.v"
def = "build/flow/final/fse_final.def"
gds = "build/flow/final/fse_final.gds"

# func first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/fse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fse_shift.sdc"]

# ring banks and output buffers; the kit model of the 64x256 is an empty stub
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the clock gates' test enables are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, open while the launching clock is low"

[power]
workload = "test=workload"
from_ns = "active_start_ns"
to_ns = "active_end_ns"
