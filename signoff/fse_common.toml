# Sign-off settings of every grade and release: macros, scan, allowed structures, crossings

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
