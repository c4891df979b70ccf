================
Hand-off figures
================

These are the figures that chip integration takes with the views of ``make handoff`` (doc/integration.rst, Hand-off views) for the block's two speed grades (specification, Speed grades). Release 1.2 runs ``clk_core`` at 1.35 GHz, and releases 2.0 to 2.2 at 1.5 GHz.

Release 1.2 is the final three-lane layout of release 1.1 (built by ``make layout`` at commit 74338c3, and again, identical, in the release 1.1 run) with one AND gate added by the revision stage (runs: release_1_2). Every figure in the sections Timing, Clocks and Power was measured on both layouts, and none moved by more than one unit of the last digit given, so one set of tables serves both. Timing is sign-off's own (``signoff run signoff/fse_eco.toml``, and ``signoff/fse.toml`` for release 1.1), and clocks and power come from the project's scripts (``make own-clocks own-power``). SRAM figures rest on typical-only Liberty views with a 10% derate and are estimates.

Release 2.0 is the release 1.2 RTL laid out again from synthesis at 1.5 GHz, on the die and pin positions of release 1.2. It has a layout of its own, so its figures stand in a section of their own (Release 2.0 at 1.5 GHz), measured in the same way with ``signoff/fse_1500.toml`` and the grade's own checks.

Release 2.2 against release 2.1
===============================

Release 2.2 is the release 2.1 layout with the APB error interrupt built from 20 of its spares in metal only (block specification, The APB error interrupt). Its figures are from its release run, ``make signoff GRADE=1500 SIGNOFF_ARGS=--release`` on a clean checkout of commit 45f3511 (runs: apb_error_fix), measured as for release 2.1. The release 2.1 column repeats the table below.

=============================================== ======================== ========================
figure                                          release 2.1              release 2.2
=============================================== ======================== ========================
setup WNS, func SS / TT / FF (ps)               38.3 / 144.2 / 174.6     38.3 / 144.2 / 174.6
setup WNS, shift SS / TT / FF (ps)              4429.9 / 4491.9 / 4524.7 4430.2 / 4492.2 / 4524.9
hold WNS, func SS / TT / FF (ps)                21.9 / 13.1 / 7.7        21.9 / 13.1 / 7.7
hold WNS, shift SS / TT / FF (ps)               4.5 / 7.7 / 7.7          3.9 / 7.7 / 7.7
insertion, core whole / half / quarter, SS (ps) 339.0 / 316.3 / 312.6    339.0 / 316.3 / 312.6
skew, core whole / half / quarter, SS (ps)      35.8 / 13.5 / 16.6       35.8 / 13.5 / 16.6
APB tree: sinks, insertion, skew, SS            1,248, 364.0 ps, 3.5 ps  1,250, 364.3 ps, 3.4 ps
APB tree: insertion, skew, FF (ps)              not listed               216.2, 4.5
worst path skew, core and half, SS (ps)         53.1                     53.1
worst path skew, core trees, SS (ps)            53.8                     53.8
tied spare clock pins                           248                      246
full-load standard-cell power, TT (mW)          64.9556                  64.9563
idle standard-cell power, TT (mW)               1.4431                   1.4438
idle over full load                             2.22%                    2.22%
SLVT share of cells                             5.27%                    5.27%
placed cells                                    114,169                  114,169
routed standard-cell area (um2)                 19,439                   19,439
static IR drop, VDD / VSS (estimate)            1.252% / 1.203%          1.252% / 1.204%
``irq`` clock to output, SS / FF (ps)           495.5 / 284.3            517.9 / 295.2
=============================================== ======================== ========================

The two used flops joined ``clknet_leaf_6_clk_apb`` and their clock arrives 363.6 and 363.7 ps after ``clk_apb`` at SS, inside the APB tree's range. The tree's latest arrival grew by 0.3 ps. The least shift hold moved 0.6 ps on release 2.1's own worst path, whose capture flop hangs on the leaf that the stage routed again. ``irq`` now passes three spare gates, so the first entry of its clock-to-output table grew by 22 ps at SS and 11 ps at FF, against an output budget of 5 ns. No core figure moved.

Release 2.1 against release 2.0
===============================

Release 2.1 is the release 2.0 layout with 124 islands of tied-off spare cells (block specification, Spare cells). Its figures are from its release run, ``make signoff GRADE=1500 SIGNOFF_ARGS=--release`` on a clean checkout of commit f98380e (runs: spare_cells): timing, sign-off power and IR drop from the sign-off command, clocks, the idle ratio and the Vt mix from the project's checks in the same run. The release 2.0 column repeats the table below.

=============================================== ======================== ========================
figure                                          release 2.0              release 2.1
=============================================== ======================== ========================
setup WNS, func SS / TT / FF (ps)               38.4 / 144.2 / 174.6     38.3 / 144.2 / 174.6
setup WNS, shift SS / TT / FF (ps)              4429.9 / 4492.0 / 4524.7 4429.9 / 4491.9 / 4524.7
hold WNS, func SS / TT / FF (ps)                21.9 / 13.1 / 7.7        21.9 / 13.1 / 7.7
hold WNS, shift SS / TT / FF (ps)               4.5 / 6.5 / 7.7          4.5 / 7.7 / 7.7
insertion, core whole / half / quarter, SS (ps) 339.0 / 316.3 / 312.6    339.0 / 316.3 / 312.6
skew, core whole / half / quarter, SS (ps)      35.8 / 13.5 / 16.6       35.8 / 13.5 / 16.6
worst path skew, core and half, SS (ps)         53.1                     53.1
worst path skew, core trees, SS (ps)            53.8                     53.8
full-load standard-cell power, TT (mW)          64.9516                  64.9556
idle standard-cell power, TT (mW)               1.4416                   1.4431
idle over full load                             2.22%                    2.22%
SLVT share of cells                             5.35%                    5.27%
placed cells                                    112,433                  114,169
routed standard-cell area (um2)                 19,251                   19,439
static IR drop, VDD / VSS (estimate)            1.252% / 1.272%          1.252% / 1.203%
=============================================== ======================== ========================

Timing moved by at most 1.2 ps (shift hold at TT, on an APB port), since no release 2.0 net was rerouted and the tie nets load nothing of the design. The clock figures are those of release 2.0 to the last digit, and the 248 spare flops count as tied clock pins, not as sinks. The spares add 0.004 mW of leakage at full load and lower the SLVT share, being LVT. The VSS drop moved its worst point from the south-west corner of the die to the north-west one, at another channel row end of the kind described in the run record, and fell at the old place from 8.90 to 8.27 mV, where island 118 now stands. We have not traced why the island lowers it there.

Release 2.0 against release 1.2
===============================

Release 1.2 figures are from its release run (runs: release_1_2, and the next section). Release 2.0 figures are from its release run, ``make signoff GRADE=1500 SIGNOFF_ARGS=--release`` on a clean checkout of commit 7b4d752 (runs: speed_grade_1500): timing, sign-off power and IR drop from the sign-off command (SIGNOFF PASS), clocks and the idle ratio from the project's checks in the same run. The run that recorded release 2.0's figures beforehand, on the same layout at commit ba90425, gave the same sign-off figures.

=============================================== ======================== ========================
figure                                          release 1.2              release 2.0
=============================================== ======================== ========================
core clock period (ps)                          740.74                   666.67
setup WNS, func SS / TT / FF (ps)               49.2 / 201.1 / 233.7     38.4 / 144.2 / 174.6
setup WNS, shift SS / TT / FF (ps)              4445.7 / 4509.0 / 4543.2 4429.9 / 4492.0 / 4524.7
hold WNS, func SS / TT / FF (ps)                22.5 / 13.4 / 8.2        21.9 / 13.1 / 7.7
hold WNS, shift SS / TT / FF (ps)               8.9 / 7.9 / 6.9          4.5 / 6.5 / 7.7
insertion, core whole / half / quarter, SS (ps) 341.2 / 319.5 / 325.1    339.0 / 316.3 / 312.6
skew, core whole / half / quarter, SS (ps)      37.5 / 11.1 / 17.4       35.8 / 13.5 / 16.6
worst path skew, core and half, SS (ps)         51.7                     53.1
worst path skew, core and quarter, SS (ps)      44.8                     37.2
worst path skew, core trees, SS (ps)            59.1                     53.8
full-load standard-cell power, TT (mW)          57.4633                  64.9516
idle standard-cell power, TT (mW)               1.3571                   1.4416
idle over full load                             2.36%                    2.22%
standard-cell power, sign-off, full load (mW)   57.79                    65.30
SLVT share of cells                             3.43%                    5.35%
routed standard-cell area (um2)                 19,256                   19,251
macro budget, ring bank / output macro (mW)     4.0 / 3.0                4.45 / 3.34
static IR drop, VDD / VSS (estimate)            1.499% / 1.392%          1.252% / 1.272%
=============================================== ======================== ========================

The standard-cell power of sign-off's power check is the sum of its sequential, combinational and clock groups over the full-load window, a little above the project's figure at both grades. Full-load power grew by 13%, a little more than the clock, and the idle share fell slightly. Setup slack is positive at every mode and corner, and the least hold slack of release 2.0, 4.5 ps in shift at SS, is on an APB port. The static IR drop fell although every power figure rose, and its worst VDD point moved from (301.4, 172.5) um at release 1.2 to (301.4, 86.1) um. The worst node of each release is a clock leaf buffer at the end of a bank-channel row that is fed from one side only, and release 2.0's lighter leaf buffer there explains the lower peak, which is not margin (runs: spare_cells, IR drop of release 2.0).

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

Release 2.0 at 1.5 GHz
======================

Every figure of this section comes from the release run of release 2.0, ``make signoff GRADE=1500 SIGNOFF_ARGS=--release`` on a clean checkout of commit 7b4d752 (runs: speed_grade_1500). The clocks, periods and uncertainties are those of the specification (Speed grades), and the limits are those of release 1.2. As at release 1.2, slack on paths through the SRAM macros and every figure that includes their power rest on typical-only Liberty and are estimates.

Timing
------

Sign-off timed both modes at SS, TT and FF as for release 1.2. The tables are written by scripts/timing_summary.py from the release run's timing folder. Every slack is in ps, and no check fails, so every total negative slack is 0.

===== ====== ========= ========= ======== ======== ============
mode  corner setup WNS setup TNS hold WNS hold TNS timed checks
===== ====== ========= ========= ======== ======== ============
func  SS     38.4      0.0       21.9     0.0      61123
func  TT     144.2     0.0       13.1     0.0      61123
func  FF     174.6     0.0       7.7      0.0      61123
shift SS     4429.9    0.0       4.5      0.0      59091
shift TT     4492.0    0.0       6.5      0.0      59091
shift FF     4524.7    0.0       7.7      0.0      59091
===== ====== ========= ========= ======== ======== ============

The worst slack of each port group against its budget follows, setup and hold. The budgets are those of release 1.2 in absolute terms, so the part of each period left inside the block is smaller (integration notes, Release 2.0).

========================== ============= ============= ============== =============
ports                      func SS       func FF       shift SS       shift FF
========================== ============= ============= ============== =============
AXI4 (clk_half)            161.3 / 68.3  497.5 / 26.0  6096.2 / 57.8  6367.6 / 16.6
pixel stream (clk_quarter) 818.6 / 109.2 1023.1 / 53.9 6214.1 / 99.0  6421.5 / 47.7
APB (clk_apb)              3856.7 / 40.9 4243.5 / 13.4 5890.2 / 4.5   6238.9 / 12.5
div_sync (clk_core)        66.6 / 84.7   194.3 / 28.8  6418.4 / 85.8  6547.8 / 28.5
scan data                  125.9 / 50.6  283.8 / 21.7  6281.9 / 51.7  6492.1 / 21.4
asynchronous inputs        148.1 / none  379.3 / none  6432.5 / 123.6 6559.4 / 46.4
========================== ============= ============= ============== =============

The worst path of each clock group, setup at SS and hold at FF:

===== ====== ===== =========== ====== ==================================== ======================================
mode  corner check path group  slack  start                                end
===== ====== ===== =========== ====== ==================================== ======================================
func  SS     setup clk_apb     3856.7 apb_paddr[4]                         u_apb_regs.shadow[364]$_DFFE_PP_
func  SS     setup clk_core    38.4   u_level_sel.band_scale[10]$_DFFE_PP_ u_level_sel.product_high[26]$_DFFE_PP_
func  SS     setup clk_half    85.8   scan_lockup_1                        u_fill.product_valid$_DFF_P_
func  SS     setup clk_quarter 119.3  u_clock_ctrl.rst$_DFFE_PP_           u_packer.count[8]$_DFFE_PP_
func  SS     setup path delay  132.9  u_cfg_cdc.held[99]$_DFFE_PP_         scan_out[15]
func  FF     hold  clk_apb     9.9    u_cfg_cdc.held[57]$_DFFE_PP_         u_cfg_cdc.held[59]$_DFFE_PP_
func  FF     hold  clk_core    7.7    u_level_sel.band_scale[5]$_DFFE_PP_  u_level_sel.band_scale[6]$_DFFE_PP_
func  FF     hold  clk_half    10.5   u_fill.half_wr[137]$_DFFE_PP_        u_fill.half_wr[140]$_DFFE_PP_
func  FF     hold  clk_quarter 10.8   u_packer.skid_entry[91]$_DFFE_PP_    u_packer.out_entry[100]$_DFFE_PP_
shift SS     setup clk_scan    4429.9 scan_lockup_3                        u_cfg_cdc.held[555]$_DFFE_PP_
shift FF     hold  clk_scan    7.7    u_level_sel.band_scale[5]$_DFFE_PP_  u_level_sel.band_scale[6]$_DFFE_PP_
===== ====== ===== =========== ====== ==================================== ======================================

The setup margin of the core clock now lies in the level selector's band products, where release 1.2 had it in the distance arithmetic. The worst half-clock path starts at a scan lockup latch, which carries nothing in func.

Clocks
------

The trees have the structure of release 1.2: the same trunk of three BUFx24, the three root gates side by side at the die centre with the always-on root beside them, and the APB root delay of ten BUFx4. No root needed a delay stage in this layout: by the tree's estimate the always-on tree, now aimed at the gated tree's middle arrival with no offset, arrived within 0.5 ps of it (runs: speed_grade_1500). ``make own-clocks`` in the release run, in ps:

================ ======================= ========= ======================= ========= =========
domain           SS min / mean / max     SS skew   FF min / mean / max     FF skew   limit
================ ======================= ========= ======================= ========= =========
core, whole      303.2 / 319.8 / 339.0   35.8      199.0 / 210.4 / 223.6   24.6      380, 60
core, gated      304.6 / 320.0 / 339.0   34.4      199.0 / 210.5 / 223.6   24.6      380, 60
core, always-on  303.2 / 310.8 / 319.2   15.9      203.4 / 208.4 / 218.8   15.4      380, 60
half             302.8 / 309.7 / 316.3   13.5      202.2 / 206.1 / 212.4   10.3      450, 60
quarter          296.0 / 306.7 / 312.6   16.6      195.5 / 202.0 / 207.6   12.1      450, 60
APB              360.4 / 362.3 / 364.0   3.5       211.5 / 213.8 / 216.1   4.6       none
================ ======================= ========= ======================= ========= =========

=============================== ================ ================ =========
paths                           SS setup / hold  FF setup / hold  limit
=============================== ================ ================ =========
core to half                    43.1 / 30.5      27.2 / 18.9      60
half to core                    29.7 / 53.1      19.1 / 31.9      60
core to quarter                 36.4 / 32.9      27.2 / 20.6      60
quarter to core                 33.3 / 37.2      21.9 / 30.8      60
core always-on to core gated    43.8 / 53.8      37.5 / 32.2      60
core gated to core always-on    37.9 / 35.7      22.1 / 26.6      60
APB to core (asynchronous)      -97.3 / -13.2    -35.8 / 24.0     none
core to APB (asynchronous)      11.1 / 94.7      -25.2 / 34.8     none
=============================== ================ ================ =========

The core whole means are weighted by the sinks of the two parts. Paths from a scan lockup latch or into a scan input carry nothing in func and are counted apart: the worst, gated to always-on setup, has 52.7 ps at SS. The clock-pin slew is at most 64.2 ps at SS and 61.1 ps at FF over 31,731 tree pins; the SDC sets no clock-path transition limit, and sign-off's clock check (60 ps at TT) passed.

Power and IR drop
-----------------

Sign-off's power check takes the activity of the bench's ``workload`` run at the grade's period (``clk_core`` at 0.666 ns, signed off at 0.66667 ns), simulated without cell delays, at TT with the extracted wires. The workload is that of release 1.2 (see Power). Its full-load window, from the first to the last quad, runs from 4,593 to 14,395 ns (14,703 core cycles), and 1,000 pixels went out for every 1,000 core cycles with no underflow. The standard-cell power over that window, in mW:

============== =========== ===========
group          release 1.2 release 2.0
============== =========== ===========
sequential     32.66       36.08
combinational  6.30        7.03
clock          18.83       22.19
standard cells 57.79       65.30
============== =========== ===========

The project's power check (``make own-power``) in the release run takes the same workload on the routed netlist at TT:

================================ ================== ============ ================ =================
window                           time (ns)          cells (mW)   of which clock   macros (mW)
================================ ================== ============ ================ =================
full load: first to last quad    4,593 to 14,395    64.95        22.00            77.33 (estimate)
idle: blanking, root gates shut  15,396 to 19,395   1.44         0.86             2.58 (estimate)
================================ ================== ============ ================ =================

Idle power is 2.22% of full-load power, against the limit of 15%. The full window is 14,703 core cycles and the idle window 5,998.

Sign-off's ``ir`` check feeds each rail at the bumps of the grade's list (315 feed points for VDD, 252 for VSS) with the power of the same window. It adds the grade's macro budgets to each macro's typical Liberty power, 4.45 mW to each of the 18 ring banks and 3.34 mW to each of the two output macros (86.78 mW in all, against 78.0 at release 1.2). Each ring bank then draws 8.63 mW and each output macro 4.48 mW (7.77 and 4.04 at release 1.2). These are estimates.

==== ================ ================ =====
rail release 1.2      release 2.0      limit
==== ================ ================ =====
VDD  1.499% (10.5 mV) 1.252% (8.77 mV) 2%
VSS  1.392% (9.74 mV) 1.272% (8.90 mV) 2%
==== ================ ================ =====

Vt mix
------

The release run's own check counted 6,013 SLVT cells among the 112,433 cells of the final layout, 5.35% against the limit of 28%, with taps, fill and the 20 macros left out (VT MIX PASS). Release 1.2 has 3,897 of 113,455, 3.43%. The other cells are LVT.
