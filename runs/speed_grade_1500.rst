=====================================
The 1.5 GHz grade (release 2.0)
=====================================

Release 2.0 is the release 1.2 RTL implemented again from synthesis with a 666.67 ps core clock, on the die, core and pins of release 1.2. This record covers the refactor of the files that both grades share and its check, the rescaled release 1.2 timing that came before the first run, the first placement and routing at 1.5 GHz, the one fix that the clock report called for, and the release run.

Shared files and their check
============================

``make GRADE=1500`` builds the grade in build/g1500 from a patched copy of its own, whose design description gives ``clk_core`` at 0.66667 ns. The files that both grades read were changed as follows (commits 33f4f0d to 4bde7a1, and 9b6e323):

- The clock figures (core period, setup uncertainties, crossing bound) left constraints/fse_func_base.sdc for fse_clocks_1350.sdc and fse_clocks_1500.sdc. The func and flow SDCs of each grade source their clock file ahead of the base.
- flow/settings.tcl picks the SDCs of ``FSE_GRADE``, the fixed die of the grade and the always-on root delay offset (below). The own power script reads the core period from the design description and the macro budgets from the limits.
- The sign-off settings that fse.toml and fse_eco.toml include were split into signoff/fse_common.toml (free of the grade) and signoff/fse_grade_1350.toml (modes, workload, bumps).

We compared the outputs of the 1.35 GHz flow before and after, byte for byte (``cmp``), with copies taken from the release 1.2 build before the first change. The 1.35 GHz layout was rebuilt from synthesis after the refactor and again after the tree setting of commit 9b6e323:

============================================= ==================== ====================
output                                        after the refactor   after 9b6e323
============================================= ==================== ====================
synthesized netlist, release 1.1              identical            not resynthesized
synthesized netlist, release 1.2 copy         identical            not resynthesized
final netlist and DEF, release 1.1            identical            identical
revised netlist and DEF, release 1.2          identical            identical
============================================= ==================== ====================

The synthesis inputs did not change in 9b6e323, so its stamp held and the netlists were not made again. The constraints as sign-off reads them came from ``signoff run signoff/fse_eco.toml --only sdc`` on the refactored SDCs: the ``effective.sdc`` of both modes at SS, TT and FF and the ``audit.sdc`` of both modes at SS are identical to those of the release 1.2 record run. The sign-off runs of releases 1.1 and 1.2 after the refactor are given under "Releases 1.1 and 1.2 after the refactor" below.

Release 1.2 timing rescaled
===========================

Before the first run we timed the release 1.2 layout with sign-off's SS parasitics in the func mode, endpoint by endpoint and for every launch and capture pair (``make grade-rescale`` on copies of the layout and the SPEF). The session's worst slack is +49.19 ps against sign-off's +49.2, and each of the 59,100 endpoints agrees with sign-off's timing dump within 0.01 ps. A pair loses the shrink of its window less the drop of its capture clock's uncertainty:

=============================== ================== ======= ======= ========= ====== ===========
launch to capture               window             loss    ends    worst     under  at 1.5 GHz
=============================== ================== ======= ======= ========= ====== ===========
core to core                    one core period    71.9    54,500  +49.2     15     -22.7
core to half                    one core period    69.7    528     +164.6    0      +95.0
core to quarter                 one core period    65.2    543     +184.4    0      +119.3
half to core                    one core period    71.9    437     +152.7    0      +80.9
quarter to core                 one core period    71.9    179     +133.7    0      +61.8
half to half, AXI4 ports        one half period    143.7   1,004   +225.6    0      +81.9
quarter to quarter, pixel ports one quarter period 287.4   701     +995.6    0      +708.2
bounded by set_max_delay        one core period    74.0    2,076   +153.8    0      +79.8
=============================== ================== ======= ======= ========= ====== ===========

Half to core and quarter to core lose 71.9 ps, not the 69.7 and 65.2 of the plan, because a pair takes its capture clock's uncertainty, which is core's here. Neither pair comes near. The lockup latches of the scan chains and a few paths to the divided clocks' falling edge use half a core period and keep at least +106 ps. No half-to-half or quarter-to-quarter path was hidden under its group's crossing: the worst half path is ``axi_rid[2]`` into ``u_fill.beat[23]`` (+81.9 projected), and quarter flops keep +708 ps.

The 15 endpoints under their threshold are all core to core:

======================== ====== ============ ===============================================
unit                     ends   worst at 1.5 worst endpoint
======================== ====== ============ ===============================================
u_level_sel.u_square_x   3      -22.7        ``cross_term[10]`` from ``distance[9]``
u_frame_seq              6      -13.1        ``offset_cur[11]`` from ``u_level_sel.walk_y[0]``
g_bank[12], g_bank[7]    2      -8.6         SRAM ``addr_in[1]`` from ``u_fill.wr[141]``
u_level_sel              3      -4.0         ``product_low[17]`` from ``band_distance``
u_level_sel.u_square_y   1      -0.4         ``distance[11]`` from ``walk_row[0]``
======================== ====== ============ ===============================================

The classes to close were therefore the selector's distance arithmetic, the frame sequencer's offset arithmetic and the fill's write address into the SRAMs. The bank grant to SRAM enable (``ce_in`` +81.6 ps projected) and the return crossbar (SRAM read data to the lane, +61.8 ps) were not among them.

First placement and route
=========================

Synthesis at 666.67 ps gave 93,454 cells against 93,785 at 740.74 ps, with 14,779 um2 of cells against 14,770. The floorplan expects 20,080.9 um2 of routed cells at the flow's 16% growth, within the 20,172.5 um2 that 62% of the fixed core leaves beside the macros. Placement (ideal clocks, flow constraints with scan free, commit 4bde7a1) met every group, and no endpoint was negative, so there was no class of violation to fix at its cause. Setup slack by path group at SS (``make slack-histogram GRADE=1500``):

=============== ========= ===== ====== ======= ======= ======== =======
group           endpoints < 0   0-10   10-25   25-50   50-100   >= 100
=============== ========= ===== ====== ======= ======= ======== =======
clk_core        54,504    0     0      5       47      363      54,089
clk_half        1,110     0     0      0       0       1        1,109
clk_quarter     949       0     0      0       0       0        949
clk_apb         2,527     0     0      0       0       0        2,527
=============== ========= ===== ====== ======= ======= ======== =======

The worst core paths at placement were the selector's band products (``band_distance[1]`` to ``product_high[26]``, +18.2 ps) and its blend (+18.8 ps). The 15 endpoints of the rescaled list closed in synthesis at the new period, where the squares and products got faster cells: SLVT rose from 12.5% to 14.4% of the cells at placement and fell back to 4.5% to 5.3% after the flow's later repair, against 3.4% at 1.35 GHz.

After the clock tree, routing and the hold ECO the first routed layout met setup and hold at every mode and corner in the flow's own timing (core +28.6 ps at SS, hold +7.5 ps at FF), with no hold buffer added by the ECO and every route check at zero. Its routed standard cells are 19,751 um2.

Always-on to gated hold skew
============================

The clock report of the first routed layout failed one figure at SS, in both modes (``make own-clocks GRADE=1500`` on the layout of commit 4bde7a1):

::

    clock ss func path_skew core_always_on->core_gated hold 63.5 ps limit 60 FAIL (401355 paths, every startpoint
    of each endpoint, worst u_cfg_cdc.active[131]$_DFFE_PP_ u_level_sel.u_coarse_u.limit_q[12]$_DFFE_PP_)

The always-on tree's sinks arrived at 290.6 to 307.8 ps and the gated core tree's at 306.9 to 337.3 ps, 23 ps apart by their middles. The tree script brings the always-on root to the gated tree's middle arrival with a chain of BUFx4 stages, aiming 10 ps early for the shift that routing gave at 1.35 GHz. At 1.5 GHz the estimate was 2.9 ps short of that aim, the one stage that would have overshot was taken out, and routing then moved the trees another 10 ps apart. The early aim was the cause, so the offset became a setting per grade (``always_on_offset``): 10 ps at 1.35 GHz as before, and 0 at 1.5 GHz. The chain then kept one stage, and the four figures between the two parts of the core tree came out balanced:

=========================================== ========= ========= =========
SS, func (ps)                               4bde7a1   9b6e323   ba90425
=========================================== ========= ========= =========
always-on to gated, hold                    63.5      40.1      53.8
gated to always-on, setup                   59.7      36.1      37.9
always-on to gated, setup                   19.1      45.6      43.8
gated to always-on, hold                    14.9      42.4      35.7
core insertion, max                         337.3     337.3     339.0
routed standard cells (um2)                 19,751    19,665    19,538
core setup slack, flow timing at SS         +28.6     +33.6     +34.6
=========================================== ========= ========= =========

Every other clock figure passed in all three layouts. The third column is the release layout of the next section, where the pins moved and the tree with them. There the always-on tree's estimate already met its target within 0.5 ps, so no stage was added, and after routing the always-on middle lies 10.6 ps before the gated one's, and every core tree figure keeps at least 6 ps to the limit. In shift the gated to always-on setup figure of that layout is 52.7 ps, on a path from a lockup latch. The 1.35 GHz layout, whose offset stayed 10 ps, rebuilt byte-identical after this change.

Pins of release 1.2
===================

The grade's DEF then showed the pins in other places than release 1.2's: ``place_pins`` had placed 411 of the 456 signal pins elsewhere within their interface's edge, by the grade's netlist, although the die and the pin regions were the same. The abstract would have changed, and sign-off's frozen check would have failed on pins and pin order. The grade's floorplan now places every signal pin where release 1.2 has it, by a table generated from the 1.35 GHz layout (flow/pins_release_1_2.txt, ``make pin-table``; CI checks it against the 1.35 GHz placement). ``signoff run signoff/fse_1500.toml --only frozen`` then passed ports, pins, pin order and outline (commit ba90425).

With the new pins two lane endpoints missed at placement (``fv_delay[5]`` to the vertical lerp's ``sum_high[15]`` in lane 1, -19.0 ps with ideal clocks), which the repair after the clock tree closed (+13.5 ps for the core group), and routing ended at +34.6 ps. The flow's global route ended with no overflow, and the layout was the same at 6 and at 8 threads (identical DEF).

Release runs
============

The sign-off command refuses ``--record`` together with ``--release`` ("CI and releases compare figures with the record; write it in a run of your own"), which ended the first release attempt before any check ran. So the figures were recorded first, by ``signoff run signoff/fse_1500.toml --record`` on the layout of commit ba90425 built from a clean checkout (SIGNOFF PASS, 29 checks passed, record not applicable in a recording run, 2,020 s at ``-j 8``), and committed (7b4d752). Then ``make signoff GRADE=1500 SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_JOBS=8`` ran on a clean checkout of 7b4d752 with build/ empty and an empty HOME. It rebuilt the grade and the 1.35 GHz layout that the frozen check starts from, and gave::

    SIGNOFF PASS fse_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``lock`` 3 of 3, ``frozen`` 4 of 4 (ports, pins, pin order, outline), ``goals`` 3 of 3 and ``record`` 21 of 21. Its figures::

    figures: bench_pixels_per_kcycle=1000 bench_underflow_count=0 bench_active_start_ns=4593 bench_active_end_ns=14395
    bench_blank_start_ns=15396 bench_blank_end_ns=19395 synth_cells=93434 die_area_um2=79570 core_area_um2=78331
    cell_area_um2=19251 wire_length_um=1.4252e+06 power_mw=229.58 period_ns=0.66667 setup_slack_ns=0.038386
    hold_slack_ns=0.004542 timed_endpoints=1.1819e+05 exceptions=11 excepted_endpoints=4154 max_delays_ns=0.666

=============================================== ===================== =====================
figure                                          release 1.2           release 2.0
=============================================== ===================== =====================
core period (ns)                                0.74074               0.66667
setup WNS, func SS / TT / FF (ps)               49.2 / 201.1 / 233.7  38.4 / 144.2 / 174.6
hold WNS, func SS / TT / FF (ps)                22.5 / 13.4 / 8.2     21.9 / 13.1 / 7.7
hold WNS, shift SS / TT / FF (ps)               8.9 / 7.9 / 6.9       4.5 / 6.5 / 7.7
routed standard cells (um2)                     19,256                19,251
wire length (um)                                1,399,237             1,425,219
static IR drop, VDD / VSS                       1.50% / 1.39%         1.25% / 1.27%
workload window for power (ns)                  10,892                9,802   
=============================================== ===================== =====================

The bench's 12 runs passed at 0.66667 ns, with 1,000 pixels per 1,000 cycles and no underflow, and so did gate simulation of the synthesized and routed netlists. Coverage (99.6% of lines, 98.9% of branches) and mutants (27 of 30, 19 of 20 control) are those of release 1.2, with the same survivors 9, 18, 19 and 103, the last being control mutant 104 of the frozen RTL's draw. The ``rtl`` check notes that 43 of 86,488 compare points rest on random cycles, in the level selector's ``product_high`` registers. The IR drop with the larger macro budgets came out below release 1.2's and below the plan's estimate of about 1.67%. We did not trace why.

The project's checks in the same run all passed: the Vt mix (5.35% SLVT), the clock report (CLOCKS PASS: core insertion at most 339.0 ps, half 316.3 and quarter 312.6 ps, skew within a domain at most 35.8 ps, every core-half and core-quarter path at most 53.1 ps and the core paths between the two trees at most 53.8 ps, all at SS), the idle power (2.22%, 1.4416 of 64.9516 mW at TT, the workload at 0.66667 ns), the scan shift through all 16 chains, the four-state reset, the bump list, and the hand-off views with their read-back. The run took 5,449 s, and the sign-off runs of releases 1.2 and 1.1 shared the machine for its last 45 minutes. The hand-off figures (doc/handoff.rst) and the integration notes (doc/integration.rst, Release 2.0) take their figures from it. Its ``fse.lef`` is byte-identical to release 1.2's.

Releases 1.1 and 1.2 after the refactor
---------------------------------------

Both ran in the project folder, between commits 7b4d752 and 6b67a33, on the 1.35 GHz layout as the stage inputs of commit ba90425 build it, which is byte-identical to release 1.2's, with the release bars (``SIGNOFF_ARGS=--release``) and without ``--record``, so ``record`` compared each run with the rows of its release:

=================================================== ========================================== ==========================================
run                                                 sign-off                                   project checks
=================================================== ========================================== ==========================================
``make signoff SIGNOFF_ARGS=--release`` (1.2)       SIGNOFF PASS fse_eco: 30 passed, record 21 every one passed: Vt 3.43%, clocks (core
                                                    of 21, frozen 6 of 6, goals 7 of 7         trees 59.1 ps), idle 2.36%, scan shift,
                                                                                               reset, bumps, hand-off read-back
``make signoff RELEASE=1.1 SIGNOFF_ARGS=--release`` SIGNOFF PASS fse: 29 passed, record 21 of  every one passed, with the same figures
                                                    21, goals 2 of 2                           as release 1.2's
=================================================== ========================================== ==========================================

The figures of both runs equal those of their releases (setup +49.2 ps, hold +6.9 ps, 19,256 um2 of cells, 205.8 mW). The release 1.1 run kept its project checks' outputs apart (``OWN_DIR``, ``HANDOFF_OUT`` and ``SCAN_CHECK_DIR`` under build/), because the release 1.2 run shared the project folder and its layout netlist. Release 1.2's hand-off ``fse.lef`` from this run is byte-identical to the one written before the refactor and to release 2.0's.

What was not checked
====================

- The grade's design description is a copy of design.json whose ``flow.sdc`` still names the 1.35 GHz functional SDC. Sign-off notes it and times the modes of signoff/fse_grade_1500.toml. The copy script does not rewrite that entry.
- The rescale was run on release 1.2 only. The 15 endpoints it listed were not timed one by one on the grade's layout, where the core group's worst setup slack is +38.4 ps at sign-off.
- Why the IR drop fell at the higher clock was not traced.
- The always-on offset of 0 ps was chosen from one routed layout, and the routed shift against the estimate moved by 5 to 10 ps between the three layouts of this record. The core path skew between the trees is measured on every layout by the clock report, and any new layout must pass it again.
- The least hold slack of the grade is 4.5 ps, in shift at SS on an APB port, against 6.9 ps at release 1.2.
- Three release attempts ended early: two were stopped by hand, for the clock report's 63.5 ps and for the moved pins, and the third passed ``--release`` with ``--record`` and stopped at the sign-off command's refusal.
