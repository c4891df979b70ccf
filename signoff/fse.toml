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
# Bumps with 16 um pads, each rail on a square array of 48.6 um, the two offset by half a pitch both
# ways (34.4 um to the nearest bump of the other rail). A bump lands on a crossing of its rail's M8 and
# M9 straps and feeds the M9 straps under its pad at the nine crossings there, one line a bump.
sources.VDD = [
    ["M9", 10.08, 20.88], ["M9", 15.48, 20.88], ["M9", 20.88, 20.88], ["M9", 10.08, 26.28], ["M9", 15.48, 26.28], ["M9", 20.88, 26.28], ["M9", 10.08, 31.68], ["M9", 15.48, 31.68], ["M9", 20.88, 31.68],
    ["M9", 58.68, 20.88], ["M9", 64.08, 20.88], ["M9", 69.48, 20.88], ["M9", 58.68, 26.28], ["M9", 64.08, 26.28], ["M9", 69.48, 26.28], ["M9", 58.68, 31.68], ["M9", 64.08, 31.68], ["M9", 69.48, 31.68],
    ["M9", 107.28, 20.88], ["M9", 112.68, 20.88], ["M9", 118.08, 20.88], ["M9", 107.28, 26.28], ["M9", 112.68, 26.28], ["M9", 118.08, 26.28], ["M9", 107.28, 31.68], ["M9", 112.68, 31.68], ["M9", 118.08, 31.68],
    ["M9", 155.88, 20.88], ["M9", 161.28, 20.88], ["M9", 166.68, 20.88], ["M9", 155.88, 26.28], ["M9", 161.28, 26.28], ["M9", 166.68, 26.28], ["M9", 155.88, 31.68], ["M9", 161.28, 31.68], ["M9", 166.68, 31.68],
    ["M9", 204.48, 20.88], ["M9", 209.88, 20.88], ["M9", 215.28, 20.88], ["M9", 204.48, 26.28], ["M9", 209.88, 26.28], ["M9", 215.28, 26.28], ["M9", 204.48, 31.68], ["M9", 209.88, 31.68], ["M9", 215.28, 31.68],
    ["M9", 253.08, 20.88], ["M9", 258.48, 20.88], ["M9", 263.88, 20.88], ["M9", 253.08, 26.28], ["M9", 258.48, 26.28], ["M9", 263.88, 26.28], ["M9", 253.08, 31.68], ["M9", 258.48, 31.68], ["M9", 263.88, 31.68],
    ["M9", 301.68, 20.88], ["M9", 307.08, 20.88], ["M9", 312.48, 20.88], ["M9", 301.68, 26.28], ["M9", 307.08, 26.28], ["M9", 312.48, 26.28], ["M9", 301.68, 31.68], ["M9", 307.08, 31.68], ["M9", 312.48, 31.68],
    ["M9", 10.08, 69.48], ["M9", 15.48, 69.48], ["M9", 20.88, 69.48], ["M9", 10.08, 74.88], ["M9", 15.48, 74.88], ["M9", 20.88, 74.88], ["M9", 10.08, 80.28], ["M9", 15.48, 80.28], ["M9", 20.88, 80.28],
    ["M9", 58.68, 69.48], ["M9", 64.08, 69.48], ["M9", 69.48, 69.48], ["M9", 58.68, 74.88], ["M9", 64.08, 74.88], ["M9", 69.48, 74.88], ["M9", 58.68, 80.28], ["M9", 64.08, 80.28], ["M9", 69.48, 80.28],
    ["M9", 107.28, 69.48], ["M9", 112.68, 69.48], ["M9", 118.08, 69.48], ["M9", 107.28, 74.88], ["M9", 112.68, 74.88], ["M9", 118.08, 74.88], ["M9", 107.28, 80.28], ["M9", 112.68, 80.28], ["M9", 118.08, 80.28],
    ["M9", 155.88, 69.48], ["M9", 161.28, 69.48], ["M9", 166.68, 69.48], ["M9", 155.88, 74.88], ["M9", 161.28, 74.88], ["M9", 166.68, 74.88], ["M9", 155.88, 80.28], ["M9", 161.28, 80.28], ["M9", 166.68, 80.28],
    ["M9", 204.48, 69.48], ["M9", 209.88, 69.48], ["M9", 215.28, 69.48], ["M9", 204.48, 74.88], ["M9", 209.88, 74.88], ["M9", 215.28, 74.88], ["M9", 204.48, 80.28], ["M9", 209.88, 80.28], ["M9", 215.28, 80.28],
    ["M9", 253.08, 69.48], ["M9", 258.48, 69.48], ["M9", 263.88, 69.48], ["M9", 253.08, 74.88], ["M9", 258.48, 74.88], ["M9", 263.88, 74.88], ["M9", 253.08, 80.28], ["M9", 258.48, 80.28], ["M9", 263.88, 80.28],
    ["M9", 301.68, 69.48], ["M9", 307.08, 69.48], ["M9", 312.48, 69.48], ["M9", 301.68, 74.88], ["M9", 307.08, 74.88], ["M9", 312.48, 74.88], ["M9", 301.68, 80.28], ["M9", 307.08, 80.28], ["M9", 312.48, 80.28],
    ["M9", 10.08, 118.08], ["M9", 15.48, 118.08], ["M9", 20.88, 118.08], ["M9", 10.08, 123.48], ["M9", 15.48, 123.48], ["M9", 20.88, 123.48], ["M9", 10.08, 128.88], ["M9", 15.48, 128.88], ["M9", 20.88, 128.88],
    ["M9", 58.68, 118.08], ["M9", 64.08, 118.08], ["M9", 69.48, 118.08], ["M9", 58.68, 123.48], ["M9", 64.08, 123.48], ["M9", 69.48, 123.48], ["M9", 58.68, 128.88], ["M9", 64.08, 128.88], ["M9", 69.48, 128.88],
    ["M9", 107.28, 118.08], ["M9", 112.68, 118.08], ["M9", 118.08, 118.08], ["M9", 107.28, 123.48], ["M9", 112.68, 123.48], ["M9", 118.08, 123.48], ["M9", 107.28, 128.88], ["M9", 112.68, 128.88], ["M9", 118.08, 128.88],
    ["M9", 155.88, 118.08], ["M9", 161.28, 118.08], ["M9", 166.68, 118.08], ["M9", 155.88, 123.48], ["M9", 161.28, 123.48], ["M9", 166.68, 123.48], ["M9", 155.88, 128.88], ["M9", 161.28, 128.88], ["M9", 166.68, 128.88],
    ["M9", 204.48, 118.08], ["M9", 209.88, 118.08], ["M9", 215.28, 118.08], ["M9", 204.48, 123.48], ["M9", 209.88, 123.48], ["M9", 215.28, 123.48], ["M9", 204.48, 128.88], ["M9", 209.88, 128.88], ["M9", 215.28, 128.88],
    ["M9", 253.08, 118.08], ["M9", 258.48, 118.08], ["M9", 263.88, 118.08], ["M9", 253.08, 123.48], ["M9", 258.48, 123.48], ["M9", 263.88, 123.48], ["M9", 253.08, 128.88], ["M9", 258.48, 128.88], ["M9", 263.88, 128.88],
    ["M9", 301.68, 118.08], ["M9", 307.08, 118.08], ["M9", 312.48, 118.08], ["M9", 301.68, 123.48], ["M9", 307.08, 123.48], ["M9", 312.48, 123.48], ["M9", 301.68, 128.88], ["M9", 307.08, 128.88], ["M9", 312.48, 128.88],
    ["M9", 10.08, 166.68], ["M9", 15.48, 166.68], ["M9", 20.88, 166.68], ["M9", 10.08, 172.08], ["M9", 15.48, 172.08], ["M9", 20.88, 172.08], ["M9", 10.08, 177.48], ["M9", 15.48, 177.48], ["M9", 20.88, 177.48],
    ["M9", 58.68, 166.68], ["M9", 64.08, 166.68], ["M9", 69.48, 166.68], ["M9", 58.68, 172.08], ["M9", 64.08, 172.08], ["M9", 69.48, 172.08], ["M9", 58.68, 177.48], ["M9", 64.08, 177.48], ["M9", 69.48, 177.48],
    ["M9", 107.28, 166.68], ["M9", 112.68, 166.68], ["M9", 118.08, 166.68], ["M9", 107.28, 172.08], ["M9", 112.68, 172.08], ["M9", 118.08, 172.08], ["M9", 107.28, 177.48], ["M9", 112.68, 177.48], ["M9", 118.08, 177.48],
    ["M9", 155.88, 166.68], ["M9", 161.28, 166.68], ["M9", 166.68, 166.68], ["M9", 155.88, 172.08], ["M9", 161.28, 172.08], ["M9", 166.68, 172.08], ["M9", 155.88, 177.48], ["M9", 161.28, 177.48], ["M9", 166.68, 177.48],
    ["M9", 204.48, 166.68], ["M9", 209.88, 166.68], ["M9", 215.28, 166.68], ["M9", 204.48, 172.08], ["M9", 209.88, 172.08], ["M9", 215.28, 172.08], ["M9", 204.48, 177.48], ["M9", 209.88, 177.48], ["M9", 215.28, 177.48],
    ["M9", 253.08, 166.68], ["M9", 258.48, 166.68], ["M9", 263.88, 166.68], ["M9", 253.08, 172.08], ["M9", 258.48, 172.08], ["M9", 263.88, 172.08], ["M9", 253.08, 177.48], ["M9", 258.48, 177.48], ["M9", 263.88, 177.48],
    ["M9", 301.68, 166.68], ["M9", 307.08, 166.68], ["M9", 312.48, 166.68], ["M9", 301.68, 172.08], ["M9", 307.08, 172.08], ["M9", 312.48, 172.08], ["M9", 301.68, 177.48], ["M9", 307.08, 177.48], ["M9", 312.48, 177.48],
]
sources.VSS = [
    ["M9", 34.48, 45.28], ["M9", 39.88, 45.28], ["M9", 45.28, 45.28], ["M9", 34.48, 50.68], ["M9", 39.88, 50.68], ["M9", 45.28, 50.68], ["M9", 34.48, 56.08], ["M9", 39.88, 56.08], ["M9", 45.28, 56.08],
    ["M9", 83.08, 45.28], ["M9", 88.48, 45.28], ["M9", 93.88, 45.28], ["M9", 83.08, 50.68], ["M9", 88.48, 50.68], ["M9", 93.88, 50.68], ["M9", 83.08, 56.08], ["M9", 88.48, 56.08], ["M9", 93.88, 56.08],
    ["M9", 131.68, 45.28], ["M9", 137.08, 45.28], ["M9", 142.48, 45.28], ["M9", 131.68, 50.68], ["M9", 137.08, 50.68], ["M9", 142.48, 50.68], ["M9", 131.68, 56.08], ["M9", 137.08, 56.08], ["M9", 142.48, 56.08],
    ["M9", 180.28, 45.28], ["M9", 185.68, 45.28], ["M9", 191.08, 45.28], ["M9", 180.28, 50.68], ["M9", 185.68, 50.68], ["M9", 191.08, 50.68], ["M9", 180.28, 56.08], ["M9", 185.68, 56.08], ["M9", 191.08, 56.08],
    ["M9", 228.88, 45.28], ["M9", 234.28, 45.28], ["M9", 239.68, 45.28], ["M9", 228.88, 50.68], ["M9", 234.28, 50.68], ["M9", 239.68, 50.68], ["M9", 228.88, 56.08], ["M9", 234.28, 56.08], ["M9", 239.68, 56.08],
    ["M9", 277.48, 45.28], ["M9", 282.88, 45.28], ["M9", 288.28, 45.28], ["M9", 277.48, 50.68], ["M9", 282.88, 50.68], ["M9", 288.28, 50.68], ["M9", 277.48, 56.08], ["M9", 282.88, 56.08], ["M9", 288.28, 56.08],
    ["M9", 34.48, 93.88], ["M9", 39.88, 93.88], ["M9", 45.28, 93.88], ["M9", 34.48, 99.28], ["M9", 39.88, 99.28], ["M9", 45.28, 99.28], ["M9", 34.48, 104.68], ["M9", 39.88, 104.68], ["M9", 45.28, 104.68],
    ["M9", 83.08, 93.88], ["M9", 88.48, 93.88], ["M9", 93.88, 93.88], ["M9", 83.08, 99.28], ["M9", 88.48, 99.28], ["M9", 93.88, 99.28], ["M9", 83.08, 104.68], ["M9", 88.48, 104.68], ["M9", 93.88, 104.68],
    ["M9", 131.68, 93.88], ["M9", 137.08, 93.88], ["M9", 142.48, 93.88], ["M9", 131.68, 99.28], ["M9", 137.08, 99.28], ["M9", 142.48, 99.28], ["M9", 131.68, 104.68], ["M9", 137.08, 104.68], ["M9", 142.48, 104.68],
    ["M9", 180.28, 93.88], ["M9", 185.68, 93.88], ["M9", 191.08, 93.88], ["M9", 180.28, 99.28], ["M9", 185.68, 99.28], ["M9", 191.08, 99.28], ["M9", 180.28, 104.68], ["M9", 185.68, 104.68], ["M9", 191.08, 104.68],
    ["M9", 228.88, 93.88], ["M9", 234.28, 93.88], ["M9", 239.68, 93.88], ["M9", 228.88, 99.28], ["M9", 234.28, 99.28], ["M9", 239.68, 99.28], ["M9", 228.88, 104.68], ["M9", 234.28, 104.68], ["M9", 239.68, 104.68],
    ["M9", 277.48, 93.88], ["M9", 282.88, 93.88], ["M9", 288.28, 93.88], ["M9", 277.48, 99.28], ["M9", 282.88, 99.28], ["M9", 288.28, 99.28], ["M9", 277.48, 104.68], ["M9", 282.88, 104.68], ["M9", 288.28, 104.68],
    ["M9", 34.48, 142.48], ["M9", 39.88, 142.48], ["M9", 45.28, 142.48], ["M9", 34.48, 147.88], ["M9", 39.88, 147.88], ["M9", 45.28, 147.88], ["M9", 34.48, 153.28], ["M9", 39.88, 153.28], ["M9", 45.28, 153.28],
    ["M9", 83.08, 142.48], ["M9", 88.48, 142.48], ["M9", 93.88, 142.48], ["M9", 83.08, 147.88], ["M9", 88.48, 147.88], ["M9", 93.88, 147.88], ["M9", 83.08, 153.28], ["M9", 88.48, 153.28], ["M9", 93.88, 153.28],
    ["M9", 131.68, 142.48], ["M9", 137.08, 142.48], ["M9", 142.48, 142.48], ["M9", 131.68, 147.88], ["M9", 137.08, 147.88], ["M9", 142.48, 147.88], ["M9", 131.68, 153.28], ["M9", 137.08, 153.28], ["M9", 142.48, 153.28],
    ["M9", 180.28, 142.48], ["M9", 185.68, 142.48], ["M9", 191.08, 142.48], ["M9", 180.28, 147.88], ["M9", 185.68, 147.88], ["M9", 191.08, 147.88], ["M9", 180.28, 153.28], ["M9", 185.68, 153.28], ["M9", 191.08, 153.28],
    ["M9", 228.88, 142.48], ["M9", 234.28, 142.48], ["M9", 239.68, 142.48], ["M9", 228.88, 147.88], ["M9", 234.28, 147.88], ["M9", 239.68, 147.88], ["M9", 228.88, 153.28], ["M9", 234.28, 153.28], ["M9", 239.68, 153.28],
    ["M9", 277.48, 142.48], ["M9", 282.88, 142.48], ["M9", 288.28, 142.48], ["M9", 277.48, 147.88], ["M9", 282.88, 147.88], ["M9", 288.28, 147.88], ["M9", 277.48, 153.28], ["M9", 282.88, 153.28], ["M9", 288.28, 153.28],
    ["M9", 34.48, 191.08], ["M9", 39.88, 191.08], ["M9", 45.28, 191.08], ["M9", 34.48, 196.48], ["M9", 39.88, 196.48], ["M9", 45.28, 196.48], ["M9", 34.48, 201.88], ["M9", 39.88, 201.88], ["M9", 45.28, 201.88],
    ["M9", 83.08, 191.08], ["M9", 88.48, 191.08], ["M9", 93.88, 191.08], ["M9", 83.08, 196.48], ["M9", 88.48, 196.48], ["M9", 93.88, 196.48], ["M9", 83.08, 201.88], ["M9", 88.48, 201.88], ["M9", 93.88, 201.88],
    ["M9", 131.68, 191.08], ["M9", 137.08, 191.08], ["M9", 142.48, 191.08], ["M9", 131.68, 196.48], ["M9", 137.08, 196.48], ["M9", 142.48, 196.48], ["M9", 131.68, 201.88], ["M9", 137.08, 201.88], ["M9", 142.48, 201.88],
    ["M9", 180.28, 191.08], ["M9", 185.68, 191.08], ["M9", 191.08, 191.08], ["M9", 180.28, 196.48], ["M9", 185.68, 196.48], ["M9", 191.08, 196.48], ["M9", 180.28, 201.88], ["M9", 185.68, 201.88], ["M9", 191.08, 201.88],
    ["M9", 228.88, 191.08], ["M9", 234.28, 191.08], ["M9", 239.68, 191.08], ["M9", 228.88, 196.48], ["M9", 234.28, 196.48], ["M9", 239.68, 196.48], ["M9", 228.88, 201.88], ["M9", 234.28, 201.88], ["M9", 239.68, 201.88],
    ["M9", 277.48, 191.08], ["M9", 282.88, 191.08], ["M9", 288.28, 191.08], ["M9", 277.48, 196.48], ["M9", 282.88, 196.48], ["M9", 288.28, 196.48], ["M9", 277.48, 201.88], ["M9", 282.88, 201.88], ["M9", 288.28, 201.88],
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

# Scan data in function mode: the chip leaves them idle, a fifth of a core period each way
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]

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
