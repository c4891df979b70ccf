================
Hand-off figures
================

These are the figures that chip integration takes with the views of ``make handoff`` (doc/integration.rst, Hand-off views). They come from the layout of release 1.2, which is the final three-lane layout of release 1.1 (built by ``make layout`` at commit 74338c3, and again, identical, in the release 1.1 run) with one AND gate added by the revision stage (runs: release_1_2). Every figure below was measured on both layouts, and none moved by more than one unit of the last digit given, so one set of tables serves both. Timing is sign-off's own (``signoff run signoff/fse_eco.toml``, and ``signoff/fse.toml`` for release 1.1), and clocks and power come from the project's scripts (``make own-clocks own-power``). SRAM figures rest on typical-only Liberty views with a 10% derate and are estimates.

Release 1.2 against release 1.1
===============================

Release 1.1 figures are from its release run (clean checkout of commit 5df7aee), and release 1.2 figures from its own (``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit 13d3c93, runs: release_1_2).

================================================= ========================= =========================
figure                                            release 1.1               release 1.2
================================================= ========================= =========================
setup WNS, func SS / TT / FF (ps)                 49.2 / 201.1 / 233.7      49.2 / 201.1 / 233.7
setup WNS, shift SS / TT / FF (ps)                4445.7 / 4509.0 / 4543.2  4445.7 / 4509.0 / 4543.2
hold WNS, func SS / TT / FF (ps)                  22.5 / 13.4 / 8.2         22.5 / 13.4 / 8.2
hold WNS, shift SS / TT / FF (ps)                 8.9 / 7.9 / 6.9           8.9 / 7.9 / 6.9
insertion, core whole / half / quarter, SS (ps)   341.2 / 319.5 / 325.1     341.2 / 319.5 / 325.1
skew, core whole / half / quarter, SS (ps)        37.5 / 11.1 / 17.4        37.5 / 11.1 / 17.4
worst path skew, core and half, SS (ps)           51.7                      51.7
worst path skew, core and quarter, SS (ps)        44.8                      44.8
worst path skew, core trees, SS (ps)              59.1                      59.1
full-load standard-cell power, TT (mW)            57.4632                   57.4633
idle standard-cell power, TT (mW)                 1.3571                    1.3571
idle over full load                               2.36%                     2.36%
static IR drop, VDD / VSS                         1.499% / 1.392%           1.499% / 1.392%
================================================= ========================= =========================

The new gate sits on a path with more than 120 ps of setup slack and adds 34 ps to it, so no worst path changed. Its area (0.087 um2) and one output arc of the Liberty views, which moved by 0.01 ps in its last digit, are the only differences among the views that integration takes. The worst core path between the always-on and gated trees, 59.1 ps against the limit of 60, has the least margin of all the clock figures, and it is the same on both layouts, because the revision leaves the clock tree untouched (``frozen`` check, ``clock_tree``: 0 changes).

Timing
======

Sign-off times both modes at SS, TT and FF with the extracted wires, 5% on-chip variation and each clock's uncertainty. The tables below are written by scripts/timing_summary.py from sign-off's timing folder of that run. Every slack is in ps, and no check fails, so every total negative slack is 0.

===== ====== ========= ========= ======== ======== ============
mode  corner setup WNS setup TNS hold WNS hold TNS timed checks
===== ====== ========= ========= ======== ======== ============
func  SS     49.2      0.0       22.5     0.0      61123
func  TT     201.1     0.0       13.4     0.0      61123
func  FF     233.7     0.0       8.2      0.0      61123
shift SS     4445.7    0.0       8.9      0.0      59091
shift TT     4509.0    0.0       7.9      0.0      59091
shift FF     4543.2    0.0       6.9      0.0      59091
===== ====== ========= ========= ======== ======== ============

The worst slack of each port group against its budget follows, setup and hold. The asynchronous inputs are bounded by ``set_max_delay`` with no hold check in func. In shift every timed port has 3.0 ns each way against ``clk_scan``.

========================== ============== ============= ============== =============
ports                      func SS        func FF       shift SS       shift FF
========================== ============== ============= ============== =============
AXI4 (clk_half)            225.6 / 58.5   625.5 / 22.0  6052.7 / 43.9  6340.0 / 9.8
pixel stream (clk_quarter) 1023.5 / 108.5 1268.1 / 53.3 6128.8 / 107.9 6403.4 / 51.2
APB (clk_apb)              3905.4 / 40.2  4266.2 / 11.7 5933.4 / 8.9   6259.3 / 13.9
div_sync (clk_core)        117.2 / 42.7   252.7 / 8.2   6397.4 / 43.9  6535.2 / 8.7
scan data                  153.8 / 29.9   337.8 / 14.9  6234.1 / 31.2  6452.7 / 15.4
asynchronous inputs        213.4 / none   443.1 / none  6428.8 / 128.7 6556.7 / 51.1
========================== ============== ============= ============== =============

The worst path of each clock group, setup at SS and hold at FF:

===== ====== ===== =========== ====== ============================================ ===============================================
mode  corner check path group  slack  start                                        end
===== ====== ===== =========== ====== ============================================ ===============================================
func  SS     setup clk_apb     3905.4 apb_paddr[4]                                 u_apb_regs.shadow[268]$_DFFE_PP_
func  SS     setup clk_core    49.2   u_level_sel.u_square_x.distance[9]$_DFFE_PP_ u_level_sel.u_square_x.cross_term[10]$_DFFE_PP_
func  SS     setup clk_half    164.6  u_clock_ctrl.rst$_DFFE_PP_                   u_fill.select_base[1]$_DFFE_PP_
func  SS     setup clk_quarter 184.4  u_packer.quad_reg_valid$_DFFE_PP_            u_packer.u_buf1.u_macro
func  SS     setup path delay  153.8  u_cfg_cdc.held[389]$_DFFE_PP_                scan_out[15]
func  FF     hold  clk_apb     10.6   u_cfg_cdc.held[479]$_DFFE_PP_                u_cfg_cdc.held[504]$_DFFE_PP_
func  FF     hold  clk_core    8.2    div_sync                                     u_clock_ctrl.locked$_DFFE_PP_
func  FF     hold  clk_half    10.5   u_fill.select_base[19]$_DFFE_PP_             u_fill.select_base[22]$_DFFE_PP_
func  FF     hold  clk_quarter 10.9   u_packer.skid_entry[86]$_DFFE_PP_            u_packer.skid_entry[84]$_DFFE_PP_
shift SS     setup clk_scan    4445.7 scan_lockup_3                                u_cfg_cdc.held[533]$_DFFE_PP_
shift FF     hold  clk_scan    6.9    u_cfg_cdc.held[357]$_DFFE_PP_                u_cfg_cdc.active[357]$_DFFE_PP_
===== ====== ===== =========== ====== ============================================ ===============================================

The setup margin of the core clock lies in the level selector's distance arithmetic, and the hold margins are set by the hold repair of the flow (5 ps margin) on scan shift hops and short paths inside one unit.

Clocks
======

The clock enters at ``clk_core`` on the west edge. A trunk of three BUFx24 cells, at (3.9, 125.8), (81.2, 120.4) and (158.7, 115.0) um, takes it to the die centre, where the three root clock gates (ICGx2, half, core and quarter from west to east at y = 115.0 um) and the always-on root buffer stand side by side. Each drives its own tree. The clock reaches the root gates at 103.2 ps at SS. Behind the quarter root one BUFx4 brings the middle of its arrival range to that of the gated core tree. The always-on tree has no such stage, because after routing it arrives later than its estimate (runs: clock_trees). ``clk_apb`` enters on the west edge and passes ten BUFx4 before its tree, so that in shift the APB registers are clocked with the core registers that they feed.

================ ======= ================= =========================================================
tree             sinks   levels below root cells
================ ======= ================= =========================================================
core, gated      25,020  6 to 7            606 BUFx12, 334 BUFx16f, 4 BUFx24, 677 ICGx2 (synthesized)
core, always-on  683     9                 72 BUFx12, 3 BUFx24, 45 ICGx2 (synthesized)
half             530     5                 22 BUFx12
quarter          286     5                 17 BUFx12, 1 BUFx4
APB              1,248   13                27 BUFx16f, 1 BUFx12, 1 BUFx24, 10 BUFx4
================ ======= ================= =========================================================

Insertion delay is the late arrival of the rising clock at each register or macro clock pin, from the clock port, with the 5% derate. Func and shift give the same figures, because shift drives the same trees from ``clk_scan``. The core domain is judged whole as well as by part.

================ ======================= ========= ======================= ========= =========
domain           SS min / mean / max     SS skew   FF min / mean / max     FF skew   limit
================ ======================= ========= ======================= ========= =========
core, whole      303.7 / 322.8 / 341.2   37.5      202.3 / 212.2 / 227.7   25.4      380, 60
core, gated      311.5 / 323.2 / 341.2   29.6      202.3 / 212.2 / 227.7   25.4      380, 60
core, always-on  303.7 / 309.6 / 317.8   14.2      204.5 / 209.4 / 214.7   10.1      380, 60
half             308.4 / 316.7 / 319.5   11.1      206.9 / 211.3 / 215.3   8.3       450, 60
quarter          307.7 / 319.7 / 325.1   17.4      200.9 / 208.6 / 216.0   15.1      450, 60
APB              357.9 / 359.3 / 361.0   3.1       210.5 / 212.4 / 214.2   3.7       none
================ ======================= ========= ======================= ========= =========

The skew of a path is the capture clock's arrival, with the reconvergence credit, less the launch clock's arrival. Every distinct startpoint of each endpoint is taken. Setup takes the late launch and the early capture, hold the reverse. The table gives the worst magnitude in func. Shift gives the same figures on the paths between the core trees, and on the crossings, which in shift all carry ``clk_scan``.

=============================== ================ ================ =========
paths                           SS setup / hold  FF setup / hold  limit
=============================== ================ ================ =========
core to half                    37.2 / 38.9      22.7 / 24.4      60
half to core                    37.5 / 51.7      22.7 / 33.1      60
core to quarter                 27.8 / 44.3      18.1 / 26.3      60
quarter to core                 44.8 / 25.0      30.9 / 17.1      60
core always-on to core gated    32.1 / 59.1      26.0 / 34.6      60
core gated to core always-on    43.2 / 32.0      21.5 / 24.5      60
APB to core (asynchronous)      95.9 / 12.9      34.0 / 27.7      none
core to APB (asynchronous)      10.8 / 93.7      23.9 / 31.7      none
=============================== ================ ================ =========

Paths from a scan lockup latch or into a scan input are counted apart, since they carry nothing in func: the worst, from ``scan_lockup_1`` to ``u_fill.select_width[4]``, has 38.2 ps at SS and 17.5 ps at FF, and in shift, where they count, the worst scan path between the core trees has 53.0 ps (runs: clock_trees).

The enables of the root gates are launched by always-on registers of ``fse_clock_ctrl``. Their setup and hold slack at the gates is at least 236.3 and 369.6 ps at SS, and 438.1 and 218.6 ps at FF. A gate closes only on its phase, and the phase counter never stops, so the first edge after a stop is in the neighbours' phase. The bench's ``phase`` run shows it: it stops the engine into blanking, restarts it with ``div_sync`` in each of its four phases, and checks every port on a divided clock against an independent model of the neighbours' dividers.

Power
=====

Power is standard-cell power at TT (0.7 V, 25 C) with the wires of the routed layout, and the activity of the bench's ``workload`` run (``+test=workload``, bench seed 1) simulated on the routed netlist and written as SAIF for each window. The workload is frame 0 of tests/cases/workload.cfg: a 3680 x 4 region with the gaze at (1840, 2), fovea radius 512 and middle radius 1024, so all three rings and both blend bands take part, the DRAM answering every burst after 30 core cycles and the display always ready. It ran at 1000 pixels per 1000 core cycles.

================================ ================== ============ ================ =================
window                           time (ns)          cells (mW)   of which clock   macros (mW)
================================ ================== ============ ================ =================
full load: first to last quad    4,952 to 15,844    57.46        18.68            69.86 (estimate)
idle: blanking, root gates shut  16,845 to 20,844   1.36         0.84             2.58 (estimate)
================================ ================== ============ ================ =================

Idle power is 2.36% of full-load power, against the limit of 15%. The macro figures come from the SRAMs' typical Liberty and are left out of the ratio. For the power grid the macros are budgeted at 4.0 mW for each of the 18 ring banks and 3.0 mW for each of the two output macros, 78.0 mW in all.
