================
Hand-off figures
================

These are the figures that chip integration takes with the views of ``make handoff`` (doc/integration.rst, Hand-off views). All of them come from the final three-lane layout, built by ``make layout`` at commit e8d100d and unchanged since. Timing is sign-off's own (``signoff run signoff/fse.toml``), and clocks and power come from the project's scripts (``make own-clocks own-power``). SRAM figures rest on typical-only Liberty views with a 10% derate and are estimates.

Timing
======

Sign-off times both modes at SS, TT and FF with the extracted wires, 5% on-chip variation and each clock's uncertainty. The tables below are written by scripts/timing_summary.py from sign-off's timing folder of that run. Every slack is in ps, and no check fails, so every total negative slack is 0.

===== ====== ========= ========= ======== ======== ============
mode  corner setup WNS setup TNS hold WNS hold TNS timed checks
===== ====== ========= ========= ======== ======== ============
func  SS     52.2      0.0       24.3     0.0      61123
func  TT     177.0     0.0       13.1     0.0      61123
func  FF     233.9     0.0       9.0      0.0      61123
shift SS     4467.8    0.0       7.6      0.0      59091
shift TT     4525.3    0.0       8.5      0.0      59091
shift FF     4555.9    0.0       8.1      0.0      59091
===== ====== ========= ========= ======== ======== ============

The worst slack of each port group against its budget follows, setup and hold. The asynchronous inputs are bounded by ``set_max_delay`` with no hold check in func. In shift every timed port has 3.0 ns each way against ``clk_scan``.

========================== ============== ============= ============== =============
ports                      func SS        func FF       shift SS       shift FF
========================== ============== ============= ============== =============
AXI4 (clk_half)            196.0 / 68.4   620.7 / 26.1  6004.3 / 53.6  6314.3 / 15.2
pixel stream (clk_quarter) 1133.0 / 102.7 1310.3 / 51.8 6122.2 / 100.9 6400.3 / 47.4
APB (clk_apb)              3848.7 / 61.5  4236.3 / 24.7 5901.1 / 7.6   6245.3 / 15.8
div_sync (clk_core)        70.7 / 59.5    235.9 / 16.6  6349.3 / 61.5  6518.6 / 18.5
scan data                  179.0 / 29.9   356.2 / 14.5  6239.2 / 31.9  6455.7 / 16.5
asynchronous inputs        157.5 / none   410.9 / none  6442.2 / 109.2 6566.6 / 41.6
========================== ============== ============= ============== =============

The worst path of each clock group, setup at SS and hold at FF:

===== ====== ===== =========== ====== ==================================== =====================================
mode  corner check path group  slack  start                                end
===== ====== ===== =========== ====== ==================================== =====================================
func  SS     setup clk_apb     3848.7 apb_paddr[5]                         u_apb_regs.shadow[575]$_DFFE_PP_
func  SS     setup clk_core    52.2   u_level_sel.band_scale[2]$_DFFE_PP_  u_level_sel.product_low[18]$_DFFE_PP_
func  SS     setup clk_half    148.9  u_clock_ctrl.rst$_DFFE_PP_           u_fill.select_base[13]$_DFFE_PP_
func  SS     setup clk_quarter 144.9  u_packer.quad_reg_valid$_DFFE_PP_    u_packer.u_buf0.u_macro
func  SS     setup path delay  157.5  rst_core_n                           u_fill.half_wr[10]$_DFFE_PP_
func  FF     hold  clk_apb     9.1    u_apb_regs.shadow[536]$_DFFE_PP_     u_apb_regs.shadow[557]$_DFFE_PP_
func  FF     hold  clk_core    9.0    u_level_sel.band_scale[12]$_DFFE_PP_ u_level_sel.band_scale[13]$_DFFE_PP_
func  FF     hold  clk_half    10.2   u_fill.select_base[19]$_DFFE_PP_     u_fill.select_base[22]$_DFFE_PP_
func  FF     hold  clk_quarter 10.7   u_packer.skid_entry[17]$_DFFE_PP_    u_packer.skid_entry[24]$_DFFE_PP_
shift SS     setup clk_scan    4467.8 scan_lockup_0                        u_cfg_cdc.active[224]$_DFFE_PP_
shift FF     hold  clk_scan    8.1    u_cfg_cdc.held[274]$_DFFE_PP_        u_cfg_cdc.active[274]$_DFFE_PP_
===== ====== ===== =========== ====== ==================================== =====================================

The setup margin of the core clock lies in the level selector's multiply pipeline, and the hold margins are set by the hold repair of the flow (5 ps margin) on scan shift hops and short paths inside one unit.

Clocks
======

The clock enters at ``clk_core`` on the west edge. A trunk of three BUFx24 cells, at (3.9, 125.8), (81.2, 120.4) and (158.7, 115.0) um, takes it to the die centre, where the three root clock gates (ICGx2, half, core and quarter from west to east at y = 115.0 um) and the always-on root buffer stand side by side. Each drives its own tree. The clock reaches the root gates at 103.5 ps at SS. Behind the always-on and quarter roots one BUFx4 each brings their mean arrival to that of the gated core tree. ``clk_apb`` enters on the west edge and passes eleven BUFx4 before its tree, so that in shift the APB registers are clocked with the core registers that they feed.

================ ======= ================= =========================================================
tree             sinks   levels below root cells
================ ======= ================= =========================================================
core, gated      25,020  6 to 7            606 BUFx12, 334 BUFx16f, 4 BUFx24, 677 ICGx2 (synthesized)
core, always-on  683     10                72 BUFx12, 3 BUFx24, 1 BUFx4, 45 ICGx2 (synthesized)
half             530     5                 22 BUFx12
quarter          286     5                 17 BUFx12, 1 BUFx4
APB              1,248   14                27 BUFx16f, 1 BUFx12, 1 BUFx24, 11 BUFx4
================ ======= ================= =========================================================

Insertion delay is the late arrival of the rising clock at each register or macro clock pin, from the clock port, with the 5% derate. Func and shift give the same figures, because shift drives the same trees from ``clk_scan``.

================ ======================= ========= ======================= ========= =========
domain           SS min / mean / max     SS skew   FF min / mean / max     FF skew   limit
================ ======================= ========= ======================= ========= =========
core, gated      311.2 / 322.9 / 342.0   30.8      201.9 / 212.1 / 226.8   24.9      380, 60
core, always-on  332.2 / 337.8 / 345.9   13.7      221.0 / 225.6 / 231.1   10.2      380, 60
half             309.7 / 318.3 / 321.6   12.0      207.9 / 212.6 / 217.1   9.2       450, 60
quarter          307.3 / 319.6 / 325.5   18.2      200.9 / 208.8 / 216.8   15.9      450, 60
APB              384.1 / 385.7 / 387.2   3.2       225.7 / 227.6 / 229.4   3.7       none
================ ======================= ========= ======================= ========= =========

The skew of a crossing is the capture clock's arrival, with the reconvergence credit, less the launch clock's arrival, on every timed register-to-register path of the pair. Setup takes the late launch and the early capture, hold the reverse. The table gives the worst magnitude in func. In shift all trees carry ``clk_scan``, and the same paths give the same figures.

=========================== ================ ================ =========
crossing                    SS setup / hold  FF setup / hold  limit
=========================== ================ ================ =========
core to half                43.8 / 33.1      30.5 / 23.8      60
half to core                32.0 / 50.8      22.9 / 31.2      60
core to quarter             41.9 / 44.0      32.4 / 26.9      60
quarter to core             45.0 / 40.4      32.4 / 31.2      60
APB to core (asynchronous)  97.1 / 7.9       34.6 / 30.8      none
core to APB (asynchronous)  8.1 / 95.1       26.5 / 44.3      none
=========================== ================ ================ =========

Paths from a scan lockup latch or into a scan input are counted apart, since they carry nothing in func: the worst, from ``scan_lockup_1`` to ``u_fill.select_width[4]``, has 81.6 ps at SS and 40.8 ps at FF (runs: clock_trees).

The enables of the root gates are launched by always-on registers of ``fse_clock_ctrl``. Their setup and hold slack at the gates is at least 199.1 and 392.3 ps at SS, and 416.4 and 231.8 ps at FF. A gate closes only on its phase, and the phase counter never stops, so the first edge after a stop is in the neighbours' phase. The bench's ``phase`` run shows it: it stops the engine into blanking, restarts it with ``div_sync`` in each of its four phases, and checks every port on a divided clock against an independent model of the neighbours' dividers.

Power
=====

Power is standard-cell power at TT (0.7 V, 25 C) with the wires of the routed layout, and the activity of the bench's ``workload`` run (``+test=workload``, bench seed 1) simulated on the routed netlist and written as SAIF for each window. The workload is frame 0 of tests/cases/workload.cfg: a 3680 x 4 region with the gaze at (1840, 2), fovea radius 512 and middle radius 1024, so all three rings and both blend bands take part, the DRAM answering every burst after 30 core cycles and the display always ready. It ran at 1000 pixels per 1000 core cycles.

================================ ================== ============ ================ =================
window                           time (ns)          cells (mW)   of which clock   macros (mW)
================================ ================== ============ ================ =================
full load: first to last quad    4,952 to 15,844    57.33        18.66            69.86 (estimate)
idle: blanking, root gates shut  16,845 to 20,844   1.35         0.84             2.58 (estimate)
================================ ================== ============ ================ =================

Idle power is 2.36% of full-load power, against the limit of 15%. The macro figures come from the SRAMs' typical Liberty and are left out of the ratio. For the power grid the macros are budgeted at 4.0 mW for each of the 18 ring banks and 3.0 mW for each of the two output macros, 78.0 mW in all.
