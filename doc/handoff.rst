================
Hand-off figures
================

These are the figures that chip integration takes with the views of ``make handoff`` (doc/integration.rst, Hand-off views) for the block's two speed grades (specification, Speed grades): release 1.3 runs ``clk_core`` at 1.35 GHz and release 2.3 at 1.5 GHz. Every figure comes from the release run of its grade, ``make signoff SIGNOFF_ARGS=--release`` and ``make signoff GRADE=1500 SIGNOFF_ARGS=--release`` at commit d17c76f (runs: port_fixes). Timing is sign-off's own, and clocks, power and the Vt mix come from the project's scripts (``make own-clocks own-power own-vt``) in the same runs. Figures that rest on the SRAMs' typical-only Liberty views, with a 10% derate, are estimates.

Summary
=======

=============================================== ============================ ============================
figure                                          release 1.3, 1.35 GHz        release 2.3, 1.5 GHz
=============================================== ============================ ============================
setup WNS, func SS / TT / FF (ps)               39.5 / 174.6 / 210.9         38.6 / 145.6 / 149.7
hold WNS, func SS / TT / FF (ps)                21.0 / 13.9 / 7.8            21.7 / 12.7 / 8.4
hold WNS, shift SS / TT / FF (ps)               21.0 / 13.9 / 7.8            13.6 / 11.2 / 7.1
insertion, core whole / half / quarter, SS (ps) 332.3 / 308.4 / 308.4        333.3 / 314.8 / 309.1
skew, core whole / half / quarter, SS (ps)      36.6 / 14.9 / 15.3           36.4 / 20.1 / 14.8
worst path skew, core and half or quarter (ps)  51.2 (SS)                    59.4 (SS)
worst path skew, core trees (ps)                51.3 (SS)                    69.1 (SS), over the limit
full-load standard-cell power, TT (mW)          60.04                        66.80
idle standard-cell power, TT (mW)               1.287                        1.368
idle over full load                             2.14%                        2.05%
SLVT share of cells                             3.02%                        5.91%
synthesized cells (sign-off's count)            94,275                       95,596
routed standard-cell area (um2)                 19,722                       20,046
static IR drop, VDD / VSS (estimate)            1.05% / 1.15%                1.22% / 1.44%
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
func  SS     38.6      0.0       21.7     0.0      62349
func  TT     145.6     0.0       12.7     0.0      62349
func  FF     149.7     0.0       8.4      0.0      62349
shift SS     4439.7    0.0       13.6     0.0      60314
shift TT     4513.0    0.0       11.2     0.0      60314
shift FF     4542.7    0.0       7.1      0.0      60314
===== ====== ========= ========= ======== ======== ============

========================== ============= ============= ============= =============
ports                      func SS       func FF       shift SS      shift FF
========================== ============= ============= ============= =============
AXI4 (clk_half)            218.3 / 65.0  491.7 / 25.2  6094.9 / 46.9 6362.2 / 15.0
pixel stream (clk_quarter) 860.4 / 91.0  1049.4 / 47.5 6006.1 / 90.1 6321.2 / 39.5
APB (clk_apb)              3799.3 / 59.7 4216.8 / 21.9 5841.9 / 13.6 6220.6 / 16.7
div_sync (clk_core)        91.8 / 45.9   207.4 / 13.2  6443.9 / 48.5 6562.4 / 15.2
scan data                  131.5 / 45.1  279.0 / 14.2  6272.2 / 47.7 6485.8 / 16.2
asynchronous inputs        128.7 / none  364.5 / none  6502.7 / 58.3 6594.4 / 19.2
========================== ============= ============= ============= =============

===== ====== ===== =========== ====== ============================================== ===========================================
mode  corner check path group  slack  start                                          end
===== ====== ===== =========== ====== ============================================== ===========================================
func  SS     setup clk_apb     3799.3 apb_paddr[5]                                   u_apb_regs.shadow[559]$_DFFE_PP_
func  SS     setup clk_core    38.6   u_level_sel.u_square_x.low_square[7]$_DFFE_PP_ u_level_sel.u_square_x.square[18]$_DFFE_PP_
func  SS     setup clk_half    115.4  u_clock_ctrl.rst$_DFFE_PP_                     u_fill.half_wr[42]$_DFFE_PP_
func  SS     setup clk_quarter 92.2   u_packer.quad_count[0]$_DFFE_PP_               u_packer.room$_DFF_P_
func  SS     setup path delay  128.7  rst_core_n                                     u_fill.half_wr[42]$_DFFE_PP_
func  FF     hold  clk_apb     9.9    u_cfg_cdc.held[364]$_DFFE_PP_                  u_cfg_cdc.held[375]$_DFFE_PP_
func  FF     hold  clk_core    8.4    u_fill.wr[100]$_DFFE_PP_                       g_bank[5].u_bank.u_sram.u_macro
func  FF     hold  clk_half    10.9   u_fill.product_low[13]$_DFFE_PP_               u_fill.product_low[10]$_DFFE_PP_
func  FF     hold  clk_quarter 9.3    u_packer.out_entry[360]$_DFFE_PP_              u_packer.out_entry[367]$_DFFE_PP_
shift SS     setup clk_scan    4439.7 scan_lockup_2                                  u_packer.done_toggle$_DFFE_PP_
shift FF     hold  clk_scan    7.1    u_cfg_cdc.held[351]$_DFFE_PP_                  u_cfg_cdc.active[351]$_DFFE_PP_
===== ====== ===== =========== ====== ============================================== ===========================================

Clocks
======

The clock enters at ``clk_core`` on the west edge. A trunk of three BUFx24 cells takes it to the die centre, where the three root clock gates (ICGx2, half, core and quarter from west to east at y = 115.0 um) and the always-on root buffer stand side by side. Each drives its own tree. Behind the always-on root one BUFx4 delays that tree so that the middle of its arrival range lies 10 ps after the gated core tree's, by the estimate of the clock tree step (flow/settings.tcl). ``clk_apb`` enters on the west edge and passes a chain of BUFx4 before its tree, so that in shift the APB registers are clocked with the core registers that they feed. Both grades build their trees with the same scripts.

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

The project's clock check at SS in func (``scripts/clock_report.py --corners ss --modes func``) on the release layout, in ps. The full check of both corners and modes was stopped when the machine ran short of memory beside the other grade's sign-off run, and was not run again, so the FF and shift figures of this layout are not given.

================ ======================= ========= =========
domain           SS min / mean / max     SS skew   limit
================ ======================= ========= =========
core, whole      296.9 / 310.0 / 333.3   36.4      380, 60
core, gated      296.9 / 309.7 / 330.1   33.3      380, 60
core, always-on  311.6 / 319.1 / 333.3   21.7      380, 60
half             294.8 / 307.3 / 314.8   20.1      450, 60
quarter          294.3 / 304.6 / 309.1   14.8      450, 60
APB              360.7 / 362.3 / 364.6   4.0       none
================ ======================= ========= =========

=============================== ================ =========
paths                           SS setup / hold  limit
=============================== ================ =========
core to half                    55.4 / 31.6      60
half to core                    32.2 / 54.5      60
core to quarter                 59.4 / 36.1      60
quarter to core                 31.4 / 56.4      60
core always-on to core gated    69.1 / 37.9      60
core gated to core always-on    18.4 / 56.6      60
=============================== ================ =========

The always-on to gated setup skew, 69.1 ps, is over the limit of 60 ps, and CLOCKS FAILS on it (signoff/pending). Its worst path starts at ``u_clock_ctrl.rst`` on the always-on tree. Core to quarter setup (59.4 ps) and gated to always-on hold (56.6 ps) are within the limit by less than 4 ps. The root delay stage moved the always-on tree too far for setup, while without it the hold skew was 67.6 ps (runs: port_fixes).

Power and IR drop
=================

Power is standard-cell power at TT (0.7 V, 25 C) with the wires of the routed layout, and the activity of the bench's ``workload`` run (``+test=workload``) at the grade's period, simulated on the routed netlist. The workload is frame 0 of tests/cases/workload.cfg: a 3680 x 4 region with the gaze at (1840, 2), fovea radius 512 and middle radius 1024, so all three rings and both blend bands take part, the DRAM answering every burst after 30 core cycles and the display always ready. It ran at 1000 pixels per 1000 core cycles with no underflow at both grades. Idle is the blanking that follows, with every root gate shut.

====================================== ================== ============ ================ =================
window                                 time (ns)          cells (mW)   of which clock   macros (mW)
====================================== ================== ============ ================ =================
1.3 full load: first to last quad      4,949 to 15,838    60.04        20.16            69.87 (estimate)
1.3 idle: blanking, root gates shut    16,839 to 20,838   1.287        0.759            2.58 (estimate)
2.3 full load: first to last quad      4,590 to 14,390    66.80        22.38            77.35 (estimate)
2.3 idle: blanking, root gates shut    15,391 to 19,390   1.368        0.762            2.58 (estimate)
====================================== ================== ============ ================ =================

Idle power is 2.14% of full-load power at 1.35 GHz and 2.05% at 1.5 GHz, against the limit of 15% (``make own-power``, POWER PASS at both grades). The full window is 14,700 core cycles at both grades, and 1,000 pixels went out for every 1,000 core cycles with no underflow. The macro figures come from the SRAMs' typical Liberty and are left out of the ratio.

Sign-off's ``ir`` check feeds each rail at the bumps of the grade's list with the power of the same workload, and adds the grade's macro budgets to each macro's typical Liberty power: 4.0 mW for each of the 18 ring banks and 3.0 mW for each of the two output macros at 1.35 GHz (78.0 mW in all), and 4.45 and 3.34 mW at 1.5 GHz (86.78 mW). These are estimates.

==== ============================ ============================ =====
rail release 1.3                  release 2.3                  limit
==== ============================ ============================ =====
VDD  1.045% (7.32 mV)             1.224% (8.57 mV)             2%
VSS  1.149% (8.04 mV)             1.444% (10.1 mV)             2%
==== ============================ ============================ =====

Vt mix
======

The project's Vt check (``make own-vt``) counted the SLVT cells of each final layout, with taps, fill and the 20 macros left out: 3.02% at 1.35 GHz and 5.91% at 1.5 GHz, against the limit of 28% (VT MIX PASS at both). The other cells are LVT, the spares included.
