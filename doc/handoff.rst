================
Hand-off figures
================

These are the figures that chip integration takes with the views of ``make handoff`` (doc/integration.rst, Hand-off views) for the block's two speed grades (specification, Speed grades): release 1.3 runs ``clk_core`` at 1.35 GHz and release 2.3 at 1.5 GHz. Every figure comes from the release runs of its grade (runs: port_fixes, Release runs). Timing is sign-off's own, from ``make signoff-run SIGNOFF_ARGS=--release`` with ``GRADE=1350`` and ``GRADE=1500`` at commit 77582a4, and clocks, power and the Vt mix come from the project's scripts (``make own-clocks own-power own-vt``): at 1.5 GHz on the same layout at the same commit, and at 1.35 GHz from the first release run at commit d17c76f, whose layout is byte-identical to the one judged at 77582a4 (DEF and netlist). Figures that rest on the SRAMs' typical-only Liberty views, with a 10% derate, are estimates.

Summary
=======

=============================================== ============================ ============================
figure                                          release 1.3, 1.35 GHz        release 2.3, 1.5 GHz
=============================================== ============================ ============================
setup WNS, func SS / TT / FF (ps)               39.5 / 174.6 / 210.9         30.7 / 160.6 / 165.5
hold WNS, func SS / TT / FF (ps)                21.0 / 13.9 / 7.8            24.6 / 14.5 / 8.3
hold WNS, shift SS / TT / FF (ps)               21.0 / 13.9 / 7.8            19.4 / 14.5 / 8.3
insertion, core whole / half / quarter, SS (ps) 332.3 / 308.4 / 308.4        327.5 / 312.3 / 308.0
skew, core whole / half / quarter, SS (ps)      36.6 / 14.9 / 15.3           34.0 / 20.2 / 14.7
worst path skew, core and half or quarter (ps)  51.2 (SS)                    51.0 (SS)
worst path skew, core trees (ps)                51.3 (SS)                    53.3 (SS)
full-load standard-cell power, TT (mW)          60.04                        66.68
idle standard-cell power, TT (mW)               1.287                        1.332
idle over full load                             2.14%                        2.00%
SLVT share of cells                             3.02%                        4.43%
synthesized cells (sign-off's count)            94,275                       95,596
routed standard-cell area (um2)                 19,722                       20,046
static IR drop, VDD / VSS (estimate)            1.05% / 1.15%                1.23% / 1.44%
=============================================== ============================ ============================

Timing
======

Sign-off times both modes at SS, TT and FF with the extracted wires, 5% on-chip variation and each clock's uncertainty. The tables below are written by scripts/timing_summary.py from sign-off's timing folder of each release run. Every slack is in ps, and no check fails, so every total negative slack is 0. In func the asynchronous inputs are bounded by ``set_max_delay`` with no hold check, and in shift every timed port has 3.0 ns each way against ``clk_scan``. The port budgets are the same in absolute terms at both grades, so the part of each period left inside the block is smaller at 1.5 GHz (integration notes, The 1.5 GHz grade).

Release 1.3 at 1.35 GHz
-----------------------

===== ====== ========= ========= ======== ======== ============
mode  corner setup WNS setup TNS hold WNS hold TNS timed checks
===== ====== ========= ========= ======== ======== ============
func  SS     39.5      0.0       21.0     0.0      62343
func  TT     174.6     0.0       13.9     0.0      62343
func  FF     210.9     0.0       7.8      0.0      62343
shift SS     4448.5    0.0       21.0     0.0      60310
shift TT     4516.5    0.0       13.9     0.0      60310
shift FF     4557.1    0.0       7.8      0.0      60310
===== ====== ========= ========= ======== ======== ============

========================== ============== ============= ============== =============
ports                      func SS        func FF       shift SS       shift FF
========================== ============== ============= ============== =============
AXI4 (clk_half)            264.5 / 76.2   647.1 / 29.7  6033.4 / 61.3  6329.5 / 18.9
pixel stream (clk_quarter) 1177.9 / 101.4 1346.7 / 45.1 5950.3 / 88.9  6298.6 / 35.5
APB (clk_apb)              3637.0 / 96.6  4127.4 / 39.6 5703.1 / 29.6  6144.2 / 20.4
div_sync (clk_core)        105.2 / 74.7   244.4 / 23.8  6382.9 / 76.7  6525.3 / 24.8
scan data                  183.8 / 24.9   347.7 / 10.8  6319.1 / 27.0  6479.7 / 11.8
asynchronous inputs        39.5 / none    365.9 / none  6402.0 / 146.9 6544.5 / 59.3
========================== ============== ============= ============== =============

===== ====== ===== =========== ====== ==================================== ======================================
mode  corner check path group  slack  start                                end
===== ====== ===== =========== ====== ==================================== ======================================
func  SS     setup clk_apb     3637.0 apb_paddr[6]                         u_apb_regs.shadow[511]$_DFFE_PP_
func  SS     setup clk_core    60.1   u_level_sel.radius_sq[1]$_DFFE_PP_   u_level_sel.stage_ring[5][1]$_DFFE_PP_
func  SS     setup clk_half    106.0  scan_lockup_1                        u_fill.select_stream[0]$_DFFE_PP_
func  SS     setup clk_quarter 79.3   u_packer.quad_count[0]$_DFFE_PP_     u_packer.room$_DFF_P_
func  SS     setup path delay  39.5   rst_apb_n                            u_apb_regs.shadow[486]$_DFFE_PP_
func  FF     hold  clk_apb     10.9   u_cfg_cdc.held[528]$_DFFE_PP_        u_cfg_cdc.held[529]$_DFFE_PP_
func  FF     hold  clk_core    7.8    u_level_sel.band_scale[11]$_DFFE_PP_ u_level_sel.band_scale[13]$_DFFE_PP_
func  FF     hold  clk_half    10.6   u_fill.half_wr[45]$_DFFE_PP_         u_fill.half_wr[55]$_DFFE_PP_
func  FF     hold  clk_quarter 11.0   u_packer.out_entry[283]$_DFFE_PP_    u_packer.out_entry[282]$_DFFE_PP_
shift SS     setup clk_scan    4448.5 scan_lockup_2                        u_packer.done_toggle$_DFFE_PP_
shift FF     hold  clk_scan    7.8    u_level_sel.band_scale[11]$_DFFE_PP_ u_level_sel.band_scale[13]$_DFFE_PP_
===== ====== ===== =========== ====== ==================================== ======================================

Release 2.3 at 1.5 GHz
----------------------

===== ====== ========= ========= ======== ======== ============
mode  corner setup WNS setup TNS hold WNS hold TNS timed checks
===== ====== ========= ========= ======== ======== ============
func  SS     30.7      0.0       24.6     0.0      62349
func  TT     160.6     0.0       14.5     0.0      62349
func  FF     165.5     0.0       8.3      0.0      62349
shift SS     4434.1    0.0       19.4     0.0      60314
shift TT     4502.3    0.0       14.5     0.0      60314
shift FF     4535.2    0.0       8.3      0.0      60314
===== ====== ========= ========= ======== ======== ============

========================== ============= ============= ============= =============
ports                      func SS       func FF       shift SS      shift FF
========================== ============= ============= ============= =============
AXI4 (clk_half)            155.5 / 67.7  500.2 / 26.1  6117.6 / 49.3 6378.7 / 17.1
pixel stream (clk_quarter) 887.9 / 101.8 1062.7 / 48.4 6002.6 / 91.1 6319.9 / 36.4
APB (clk_apb)              3808.7 / 45.6 4221.6 / 14.4 5827.7 / 19.4 6213.0 / 21.2
div_sync (clk_core)        81.5 / 65.0   201.6 / 20.6  6431.8 / 63.8 6557.1 / 22.0
scan data                  142.9 / 42.0  291.6 / 13.9  6349.2 / 40.8 6497.1 / 15.3
asynchronous inputs        159.8 / none  382.9 / none  6504.8 / 59.9 6594.1 / 22.7
========================== ============= ============= ============= =============

===== ====== ===== =========== ====== ================================ =============================================
mode  corner check path group  slack  start                            end
===== ====== ===== =========== ====== ================================ =============================================
func  SS     setup clk_apb     3808.7 apb_paddr[5]                     u_apb_regs.shadow[82]$_DFFE_PP_
func  SS     setup clk_core    30.7   u_cfg_cdc.active[539]$_DFFE_PP_  u_level_sel.u_square_x.distance[11]$_DFFE_PP_
func  SS     setup clk_half    129.9  u_clock_ctrl.rst$_DFFE_PP_       u_fill.half_wr[46]$_DFFE_PP_
func  SS     setup clk_quarter 93.1   u_packer.quad_count[0]$_DFFE_PP_ u_packer.room$_DFF_P_
func  SS     setup path delay  159.8  rst_core_n                       u_fill.half_wr[46]$_DFFE_PP_
func  FF     hold  clk_apb     10.0   u_cfg_cdc.held[364]$_DFFE_PP_    u_cfg_cdc.held[375]$_DFFE_PP_
func  FF     hold  clk_core    8.3    u_fill.wr[100]$_DFFE_PP_         g_bank[5].u_bank.u_sram.u_macro
func  FF     hold  clk_half    10.9   u_fill.half_wr[5]$_DFFE_PP_      u_fill.half_wr[52]$_DFFE_PP_
func  FF     hold  clk_quarter 10.1   u_packer.out_entry[82]$_DFFE_PP_ u_packer.out_entry[145]$_DFFE_PP_
shift SS     setup clk_scan    4434.1 scan_lockup_2                    u_packer.done_toggle$_DFFE_PP_
shift FF     hold  clk_scan    8.3    u_fill.wr[100]$_DFFE_PP_         g_bank[5].u_bank.u_sram.u_macro
===== ====== ===== =========== ====== ================================ =============================================

Clocks
======

The clock enters at ``clk_core`` on the west edge. A trunk of three BUFx24 cells takes it to the die centre, where the three root clock gates (ICGx2, half, core and quarter from west to east at y = 115.0 um) and the always-on root buffer stand side by side. Each drives its own tree. Behind the always-on root one buffer delays that tree so that its paths to and from the gated core tree have about equal setup and hold skew at SS after routing: a BUFx4 (LVT) aimed 10 ps after the middle of the gated tree's arrival range at 1.35 GHz, and a BUFx6f (SLVT) aimed 3 ps after it at 1.5 GHz, by the estimate of the clock tree step (flow/settings.tcl). ``clk_apb`` enters on the west edge and passes a chain of BUFx4 before its tree, so that in shift the APB registers are clocked with the core registers that they feed. Both grades build their trees with the same scripts.

Insertion delay is the late arrival of the rising clock at each register or macro clock pin, from the clock port, with the 5% derate. Func and shift give the same figures, because shift drives the same trees from ``clk_scan``. The core domain is judged whole as well as by part. The skew of a path is the capture clock's arrival, with the reconvergence credit, less the launch clock's arrival. Every distinct startpoint of each endpoint is taken. Setup takes the late launch and the early capture, hold the reverse. The path tables give the worst magnitude in func, and paths from a scan lockup latch or into a scan input, which carry nothing in func, are counted apart.

Release 1.3 at 1.35 GHz
-----------------------

``make own-clocks`` on the release layout, in ps:

================ ======================= ========= ======================= ========= =========
domain           SS min / mean / max     SS skew   FF min / mean / max     FF skew   limit
================ ======================= ========= ======================= ========= =========
core, whole      295.7 / 309.5 / 332.3   36.6      189.2 / 202.9 / 227.0   37.8      380, 60
core, gated      295.7 / 309.2 / 332.3   36.6      189.2 / 202.5 / 220.5   31.3      380, 60
core, always-on  311.5 / 321.2 / 328.0   16.5      206.9 / 216.2 / 227.0   20.1      380, 60
half             293.5 / 305.3 / 308.4   14.9      196.2 / 201.8 / 205.3   9.1       450, 60
quarter          293.1 / 303.6 / 308.4   15.3      193.6 / 200.7 / 206.0   12.3      450, 60
APB              385.6 / 386.9 / 388.6   3.0       226.9 / 228.4 / 230.0   3.1       none
================ ======================= ========= ======================= ========= =========

=============================== ================ ================ =========
paths                           SS setup / hold  FF setup / hold  limit
=============================== ================ ================ =========
core to half                    48.3 / 39.1      38.6 / 22.4      60
half to core                    33.6 / 51.2      21.2 / 40.1      60
core to quarter                 40.6 / 41.3      28.8 / 25.8      60
quarter to core                 37.8 / 40.4      24.0 / 31.7      60
core always-on to core gated    51.3 / 43.5      39.3 / 27.0      60
core gated to core always-on    24.4 / 45.1      13.1 / 35.2      60
=============================== ================ ================ =========

The worst path of each pair lies on the same registers as before the port fixes, but for the new always-on registers by the fill unit: ``u_fill.idle_beat`` is the capture of the worst gated to always-on shift path (27.0 ps). Paths from a scan lockup latch or into a scan input, counted apart, have at most 58.6 ps (core to half setup, SS). The clock-pin slew is at most 67.0 ps at SS and 60.7 ps at FF over 32,500 tree pins; the SDC sets no clock-path transition limit, and sign-off's clock check (60 ps at TT) passed. CLOCKS PASS.

Release 2.3 at 1.5 GHz
----------------------

``make own-clocks GRADE=1500`` on the release layout, in ps:

================ ======================= ========= ======================= ========= =========
domain           SS min / mean / max     SS skew   FF min / mean / max     FF skew   limit
================ ======================= ========= ======================= ========= =========
core, whole      293.5 / 307.9 / 327.5   34.0      190.1 / 202.5 / 222.6   32.5      380, 60
core, gated      295.3 / 308.1 / 327.5   32.2      190.1 / 202.5 / 222.6   32.5      380, 60
core, always-on  293.5 / 300.8 / 315.3   21.8      195.2 / 202.9 / 219.4   24.2      380, 60
half             292.0 / 304.6 / 312.3   20.2      192.0 / 201.0 / 207.5   15.5      450, 60
quarter          293.4 / 303.5 / 308.0   14.7      198.5 / 204.1 / 207.1   8.6       450, 60
APB              334.7 / 336.3 / 338.6   3.9       197.3 / 199.5 / 202.7   5.5       none
================ ======================= ========= ======================= ========= =========

=============================== ================ ================ =========
paths                           SS setup / hold  FF setup / hold  limit
=============================== ================ ================ =========
core to half                    40.1 / 42.1      38.2 / 23.7      60
half to core                    31.4 / 51.0      18.3 / 40.0      60
core to quarter                 42.5 / 36.7      35.1 / 27.1      60
quarter to core                 32.8 / 39.4      21.2 / 32.9      60
core always-on to core gated    52.8 / 53.3      43.2 / 36.8      60
core gated to core always-on    33.6 / 39.9      21.0 / 32.7      60
=============================== ================ ================ =========

The worst always-on to gated setup path starts at ``u_clock_ctrl.rst``, and the worst hold path at a register of the configuration crossing's active set. Paths from a scan lockup latch or into a scan input, counted apart, have at most 38.7 ps (core to half setup, SS) in func; in shift the worst gated to always-on path runs from ``scan_lockup_0`` to ``u_fill.captured_error`` (37.9 ps, SS). The clock-pin slew is at most 68.6 ps at SS and 62.6 ps at FF over 32,446 tree pins; the SDC sets no clock-path transition limit, and sign-off's clock check passed. The 240 clock pins of the spare flops are tied off, and all are on the spare list. CLOCKS PASS.

Power and IR drop
=================

Power is standard-cell power at TT (0.7 V, 25 C) with the wires of the routed layout, and the activity of the bench's ``workload`` run (``+test=workload``) at the grade's period, simulated on the routed netlist. The workload is frame 0 of tests/cases/workload.cfg: a 3680 x 4 region with the gaze at (1840, 2), fovea radius 512 and middle radius 1024, so all three rings and both blend bands take part, the DRAM answering every burst after 30 core cycles and the display always ready. It ran at 1000 pixels per 1000 core cycles with no underflow at both grades. Idle is the blanking that follows, with every root gate shut.

====================================== ================== ============ ================ =================
window                                 time (ns)          cells (mW)   of which clock   macros (mW)
====================================== ================== ============ ================ =================
1.3 full load: first to last quad      4,949 to 15,838    60.04        20.16            69.87 (estimate)
1.3 idle: blanking, root gates shut    16,839 to 20,838   1.287        0.759            2.58 (estimate)
2.3 full load: first to last quad      4,590 to 14,390    66.68        22.38            77.35 (estimate)
2.3 idle: blanking, root gates shut    15,391 to 19,390   1.332        0.763            2.58 (estimate)
====================================== ================== ============ ================ =================

Idle power is 2.14% of full-load power at 1.35 GHz and 2.00% at 1.5 GHz, against the limit of 15% (``make own-power``, POWER PASS at both grades). The full window is 14,700 core cycles at both grades, and 1,000 pixels went out for every 1,000 core cycles with no underflow. The macro figures come from the SRAMs' typical Liberty and are left out of the ratio.

Sign-off's ``ir`` check feeds each rail at the bumps of the grade's list with the power of the same workload, and adds the grade's macro budgets to each macro's typical Liberty power: 4.0 mW for each of the 18 ring banks and 3.0 mW for each of the two output macros at 1.35 GHz (78.0 mW in all), and 4.45 and 3.34 mW at 1.5 GHz (86.78 mW). These are estimates.

==== ============================ ============================ =====
rail release 1.3                  release 2.3                  limit
==== ============================ ============================ =====
VDD  1.045% (7.32 mV)             1.225% (8.57 mV)             2%
VSS  1.149% (8.04 mV)             1.435% (10.0 mV)             2%
==== ============================ ============================ =====

Vt mix
======

The project's Vt check (``make own-vt``) counted the SLVT cells of each final layout, with taps, fill and the 20 macros left out: 3.02% at 1.35 GHz and 4.43% at 1.5 GHz, against the limit of 28% (VT MIX PASS at both). The other cells are LVT, the spares included.
