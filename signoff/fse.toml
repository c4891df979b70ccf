include = "signoff/fse.limits.toml"
design = "design.json"
patience = 3

# A trial layout in another build folder: -D flow=build/NAME
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/fse_synth.v"
def = "$flow/final/fse_final.def"
gds = "$flow/final/fse_final.gds"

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

# AXI attributes fixed by the specification
[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "every burst is INCR of 16-byte beats, normal non-cacheable bufferable, unprivileged secure data access"

# APB inputs that carry no function
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "registers are word-aligned and protection is ignored, as the interface specification states"

# Scan data in function mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["disp_vsync"]
reason = "display frame sync from the compressor, asynchronous at the pin"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_ctrl.u_reset_sync.stage_n", "u_fill.u_port_reset.stage_n", "u_packer.u_port_reset.stage_n"]
modes = ["func"]
reason = "core reset pin into its synchronizer and the two port reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["u_apb_regs.u_reset_sync.stage_n"]
modes = ["func"]
reason = "APB reset pin into its synchronizer"

# Configuration and status handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request", "u_cfg_cdc.status_acknowledge", "u_clock_ctrl.frame_busy"]
gated_by = ["u_clock_ctrl.rst"]
reason = "commit request and status acknowledge from APB, frame busy to APB, each a level held until answered; the core side's synchronizers are cleared by the core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.acknowledge", "u_cfg_cdc.active[575]", "u_cfg_cdc.status_request", "u_clock_ctrl.locked", "u_clock_ctrl.rst"]
reason = "commit acknowledge, active enable, status request, phase lock and core reset state to APB, each a level"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held"]
to = ["u_cfg_cdc.active"]
reason = "held set is stable while the commit request is up, and the core loads it only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.hold_underflow", "u_cfg_cdc.hold_events", "u_cfg_cdc.hold_frame_count"]
reason = "status words are held while the status request is up, and APB loads them only under the synchronized request"

# Reset synchronizer outputs used as data
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_fill.beat", "u_fill.half_error", "u_fill.half_wr", "u_fill.outstanding"]
modes = ["func"]
reason = "the AXI port enable, which falls with rst_core_n and rises on a clk_half edge, also qualifies the R handshake inside the fill unit; the fill unit is in synchronous reset whenever it is low"

[[crossing]]
scheme = "other"
from = ["rst_apb_n"]
modes = ["func"]
reason = "the APB reset synchronizer's output is the APB domain's synchronous reset: it falls with rst_apb_n and rises on a clk_apb edge two edges after the pin"

[[crossing]]
scheme = "other"
from = ["u_cfg_cdc.held"]
to = ["scan_out"]
modes = ["func"]
reason = "a scan chain ends on the held set; scan_out carries no function in function mode"
