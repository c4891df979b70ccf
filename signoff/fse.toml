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
# bumps in rows 50 um apart, fed where they cross each rail's M9 straps
sources.VDD = [
    ["M9", 9.68, 33.5], ["M9", 44.24, 33.5], ["M9", 78.80, 33.5], ["M9", 113.36, 33.5], ["M9", 147.92, 33.5],
    ["M9", 182.48, 33.5], ["M9", 217.04, 33.5], ["M9", 251.60, 33.5], ["M9", 286.16, 33.5], ["M9", 320.72, 33.5],
    ["M9", 9.68, 83.5], ["M9", 44.24, 83.5], ["M9", 78.80, 83.5], ["M9", 113.36, 83.5], ["M9", 147.92, 83.5],
    ["M9", 182.48, 83.5], ["M9", 217.04, 83.5], ["M9", 251.60, 83.5], ["M9", 286.16, 83.5], ["M9", 320.72, 83.5],
    ["M9", 9.68, 133.5], ["M9", 44.24, 133.5], ["M9", 78.80, 133.5], ["M9", 113.36, 133.5], ["M9", 147.92, 133.5],
    ["M9", 182.48, 133.5], ["M9", 217.04, 133.5], ["M9", 251.60, 133.5], ["M9", 286.16, 133.5], ["M9", 320.72, 133.5],
    ["M9", 9.68, 183.5], ["M9", 44.24, 183.5], ["M9", 78.80, 183.5], ["M9", 113.36, 183.5], ["M9", 147.92, 183.5],
    ["M9", 182.48, 183.5], ["M9", 217.04, 183.5], ["M9", 251.60, 183.5], ["M9", 286.16, 183.5], ["M9", 320.72, 183.5],
]
sources.VSS = [
    ["M9", 7.08, 33.5], ["M9", 41.64, 33.5], ["M9", 76.20, 33.5], ["M9", 110.76, 33.5], ["M9", 145.32, 33.5],
    ["M9", 179.88, 33.5], ["M9", 214.44, 33.5], ["M9", 249.00, 33.5], ["M9", 283.56, 33.5], ["M9", 318.12, 33.5],
    ["M9", 7.08, 83.5], ["M9", 41.64, 83.5], ["M9", 76.20, 83.5], ["M9", 110.76, 83.5], ["M9", 145.32, 83.5],
    ["M9", 179.88, 83.5], ["M9", 214.44, 83.5], ["M9", 249.00, 83.5], ["M9", 283.56, 83.5], ["M9", 318.12, 83.5],
    ["M9", 7.08, 133.5], ["M9", 41.64, 133.5], ["M9", 76.20, 133.5], ["M9", 110.76, 133.5], ["M9", 145.32, 133.5],
    ["M9", 179.88, 133.5], ["M9", 214.44, 133.5], ["M9", 249.00, 133.5], ["M9", 283.56, 133.5], ["M9", 318.12, 133.5],
    ["M9", 7.08, 183.5], ["M9", 41.64, 183.5], ["M9", 76.20, 183.5], ["M9", 110.76, 183.5], ["M9", 145.32, 183.5],
    ["M9", 179.88, 183.5], ["M9", 214.44, 183.5], ["M9", 249.00, 183.5], ["M9", 283.56, 183.5], ["M9", 318.12, 183.5],
]
