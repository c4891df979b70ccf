=====================================
Release 1.2: functional ECO on 1.1
=====================================

Release 1.2 changes the level selector's gate so that a lane code at or above ``NUM_LANES`` reads as a full lane. At three lanes the gate read ``lane_full[stage_lane[8]]`` with a two-bit index into a three-bit vector. Code 3 read past the end, the RTL gave x there, synthesis chose ``lane_full[1]``, and CI's proof of the routed netlist had to let that x take any value (review row S2). The walk never produces code 3 from reset, so no function changes. The same release makes every assertion of the RTL wait for the first reset, because the bank's "queued reads but no oldest queue head" fired at time 0 from a random start state.

Release 1.1 stays frozen. rtl/, tb/, design.json, the constraints and the flow up to ``make layout`` are as they were, and ``make layout`` still rebuilds its database. The change is the patch eco/lane_full.patch, which make applies to a copy under build/rev12 and synthesizes there with the same script. flow/revision.tcl then carries the change into the routed release 1.1 database, and signoff/fse_eco.toml signs the result off with the same locked limits, a ``[frozen]`` table and goals of its own.

The cone
========

In the release 1.1 netlist the gate's lookup is two cells of the level selector. ``u_level_sel._4860_`` (OA211) ORs the inverted full flag of lane 1 (``u_level_sel._0346_``, the QN of ``g_lane[1].u_issue.full``) with the inverted low code bit (``_0338_``), so codes 1 and 3 both look at lane 1. ``u_level_sel._4861_`` (OA331) takes lanes 0 and 2 and ANDs in the first. The patched synthesis builds the same lookup from one AO33, one AND3 and two inverters on the same five register outputs (the two code bits and the three full flags), with code 3 blocked.

The patched synthesis as a whole is no guide to the ECO. It has 94,001 cells against 93,785 (sign-off counts 93,981 against 93,765), and every unit moved by a few to 147 cells. We did not trace each difference, but a change spread over every unit points to synthesis sizing and buffering afresh around the gate's pass signal, which enables the whole selector pipeline. We therefore take only the difference of function: for code 3 the lookup must give 1 where release 1.1 gave lane 1's flag. On the release 1.1 netlist that is an AND of the inverted flag of lane 1 and the inverted high code bit (``_0339_``) in front of ``_4860_/A1``. Code 1 still sees lane 1, and code 3 now never passes.

A metal-only change cannot express this. The OA211 has no spare input, lane 1's flag drives only that OA211 and a hold buffer on the scan path, so no existing gate combines it with the code bit, and a tie cell on ``A1`` would block code 1 as well. The change therefore needs one new cell, and the goals were set from that before the run:

=============== ====== =============================================================
figure          goal   reason
=============== ====== =============================================================
cells_added     1      the AND gate
cells_removed   0      nothing of the netlist goes away
cells_resized   0      no cell of the start database changes size
cells_moved     0      every start cell is locked
nets_rerouted   3      the two register outputs, which lose or gain a load, and the
                       new gate's output
=============== ====== =============================================================

The layout change
=================

flow/revision.tcl finds the three registers by name, takes their QN nets, and looks among the loads of lane 1's flag for the OA211 input whose OR partner is the low code bit. It stops unless it finds exactly one. It then removes the fill and decap cells within 3 um and two rows of that OA211, locks every placed cell, adds ``revision_lane_full`` (AND2x2, LVT) and its output net ``revision_lane_full_out``, moves ``_4860_/A1`` onto that net, and legalizes the new cell alone. The wires of the three touched nets are destroyed and routed again incrementally, the gaps are refilled with the flow's fill list, and the database, DEF and netlist are written. make then merges the GDS from the DEF as for release 1.1. The stage is called ``revision`` (build/flow/revision), apart from the flow's hold-repair stage ``eco``. It takes under two minutes at 8 threads::

    REVISION gate input u_level_sel._4860_/A1 on u_level_sel._0346_, partner u_level_sel._0338_, high code bit u_level_sel._0339_
    REVISION removed 36 fill and decap cells around the gate
    REVISION revision_lane_full placed at (71.118, 115.830), 0.324 um from the gate
    REVISION nets rerouted: u_level_sel._0346_, u_level_sel._0339_, revision_lane_full_out
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DPL-0001] Placed 36 filler instances.

The route checks of the revised database (``make revision-route``: unrouted nets, opens, router DRC, macros, supply pins, and setup, hold and unconstrained ends at every mode and corner on extracted wires) all give 0.

The sign-off command's ``frozen`` check compares the final DEF with release 1.1's and passes every kept item, with the figures at their goals::

    PASS  frozen       6 of 6 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
            pass placement: 0 changes
    figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

Fill cells are not counted there. The 36 removed around the gate and the 36 placed back are the only fill that differs.

Timing before and after
=======================

The new cell adds 34.3 ps to the paths through ``_4860_``, which had over 120 ps to spare. Sign-off's timing tables of the revised layout equal those of release 1.1 to the tenth of a picosecond in every mode and corner (scripts/timing_summary.py on both timing folders).

========================================== =============== ===============
figure                                     release 1.1     release 1.2
========================================== =============== ===============
setup slack, worst (func SS)               +49.2 ps        +49.2 ps
hold slack, worst (shift FF)               +6.9 ps         +6.9 ps
setup through ``_4860_``, SS               +122.2 ps       +122.4 ps
setup through the new cell, SS             none            +124.8 ps
hold through ``_4860_``, SS and FF         +153.7, +72.2   +155.7, +72.2
hold through the new cell, SS and FF       none            +175.8, +85.3
timed checks, func and shift               61,123, 59,091  61,123, 59,091
========================================== =============== ===============

The paths through the gate are from the flow's timer (extracted wires, one corner a session). The first two rows are sign-off's.

Tests of the change
===================

The bench case is the ``resets`` run from a different random start. eco/bench_case.patch moves it from Verilator seed 10 to 286 in the copy's design.json, and tb/ is not touched. Of 2,000 seeds, 462 fail the frozen RTL first on the bank check, all at time 0, and 286 is one of two that also leave every check of the patched copy quiet. ``make rev-bench-case`` runs the sign-off command's design and bench checks on both::

    frozen RTL:    FAIL  bench        15 of 16 items passed
                   fail run/test=resets,seed=10,verilator+rand+reset+2,verilator+seed+286: ... bank 1: queued reads but no oldest queue head
    patched copy:  PASS  bench        16 of 16 items passed
                   pass run/test=resets,seed=10,verilator+rand+reset+2,verilator+seed+286: BENCH PASS

With only the bank's checks held off, 183 of 400 random starts of the ``resets`` run still failed other checks before the first reset (in the lanes, issue stages, clock control, packer, frame sequencer and top). Each module now has the same check-only flag, set by the first reset. The bench binary of the sign-off run then passed all of seeds 1 to 400, where the frozen RTL fails 184 of them. The flag is a variable with a start value that only assertions read, and synthesis drops it: the synthesized netlist of the copy is the same with and without it.

The bad input of the new assertion is eco/bad_lane_code.patch, a walker whose lane counter wraps after code 3. ``make rev-bad-lane`` applies it on top of the copy, and 11 of the 12 runs fail, each on the new assertion (the ``registers`` run walks no frame)::

    FAIL  bench        5 of 16 items passed
    rev-bad-lane: 11 of 11 failed items on "gate stage holds lane code 3, past the last lane"

Equivalence
===========

CI proves the revised layout netlist equal to the patched RTL with ``make rev-equivalence`` (tools/README.rst). The patch removes the read past the end, so the job holds every x of the reference strict (``golden_x: free``), with the 178 x defaults of the reference's multiplexers among them. Its hints are the stages of the patched synthesis. Those of release 1.1 start from the old read and left 8,163 registers without partner.

===================================================== ================== ===================== =================================== =====
netlist                                               x of the reference hints                 verdict                             time
===================================================== ================== ===================== =================================== =====
release 1.1 plus the gate                             free               release 1.1 synthesis INCONCLUSIVE, 8,163 without partner 793 s
release 1.1 plus the gate                             any value          release 1.1 synthesis INCONCLUSIVE, 8,167 without partner 801 s
release 1.1 plus the gate                             free               none                  INCONCLUSIVE, search limit          757 s
release 1.1 plus the gate                             free               patched synthesis     EQUIVALENT                          55 s
release 1.1 without the gate                          free               patched synthesis     INCONCLUSIVE, 826 points open       793 s
revised layout (``make rev-equivalence``)             free               patched synthesis     EQUIVALENT                          26 s
two outputs swapped (``make rev-equivalence-broken``) free               patched synthesis     NOT EQUIVALENT, exit 1              220 s
===================================================== ================== ===================== =================================== =====

Note that the release 1.1 netlist without the gate ends inconclusive rather than not equivalent: from the states it searched, the checker found no output trace of code 3. The sign-off command's ``equiv`` (revised layout against the patched synthesis) and ``rtl`` (against the patched RTL) checks pass, ``rtl`` with 44 of 86,488 compare points resting on random cycles, as at release 1.1.

Mutants
=======

Sign-off draws its mutants from the patched RTL. The same five survive as at release 1.1, with control mutant 104 now numbered 103 (``urgent`` inverted in bank 1's write grant), and the scores stay at 27 of 30 and 19 of 20. ``make mutant-proofs`` now takes the RTL of the release under judgement, and proofs 9, 18, 19 and 104 pass on the patched copy.

Release run
===========

``make signoff SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_JOBS=6`` ran on a clean checkout of commit 13d3c93 with build/ empty. It built the release 1.1 layout from synthesis to fill, applied the patches to the copy, synthesized it, ran the revision stage, and judged the revised layout with signoff/fse_eco.toml under the release bars. The later commits of release 1.2 change documents, and two make recipes that now share their commands with the release 1.1 stages (the route verdict and the GDS merge), but no input of a stage. The sign-off command passed every check, with ``record`` comparing all 21 figures against the release 1.2 rows of runs/signoff.csv and ``lock`` not applicable in a checkout outside the project's folder (it passed in the project's own folder)::

    PASS  frozen       6 of 6 items passed, 367 s
    PASS  slack        39 of 39 items passed, 828 s
    PASS  ir           2 of 2 items passed, 2359 s
    PASS  mutants      2 of 2 items passed, 3160 s
    PASS  drc          3 of 3 items passed, 3192 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fse_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The items of its report.json give the goals at ``cells_added`` 1, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 3, every ``frozen`` item at 0 changes, the drop at 1.499% on VDD and 1.392% on VSS (10.5 and 9.74 mV, at a leaf clock buffer at (301.4, 172.5) um), setup slack +49.19 ps and hold slack +6.89 ps, lines and branches covered at 99.56% and 98.95%, and mutants caught at 90% and 95% (27 of 30, 19 of 20, with survivors 9, 18, 19 and 103). Its timing tables equal those of the release 1.1 run line for line (scripts/timing_summary.py on both).

The project's own checks then passed on the revised layout (3.435% SLVT of 113,455 cells), and the whole run took 6,696 s::

    VT MIX PASS
    CLOCKS PASS
    figure idle_pct 2.36 limit 15 pass (idle over full-load standard-cell power, 1.3571 / 57.4633 mW)
    SCAN_SHIFT PASS 16 chains, 3476 cycles
    RESET_X PASS
    PASS bumps: signoff/fse_common.toml matches build/flow/place/fse_place.def (VDD 35, VSS 28 bumps)
    handoff-check: PASS (models against flat timing within 8 ps)

The clock report gives the same insertion, skew, crossing and core path figures as at release 1.1 in both modes at SS and FF. Only the slacks of the root gates' enables differ, by at most 0.033 ps. The core path between the always-on and gated trees with the least margin is again 59.1 ps at SS against 60 (``u_clock_ctrl.rst`` to ``u_fill.wr[112]``, hold), the worst crossing 51.7 ps (``u_fill.half_wr[112]`` to ``u_fill.wr[112]``, hold), and the full comparison is in the hand-off figures (doc/handoff.rst).

What failed on the way
======================

- The first ``frozen`` run stopped in the netlist reader, because the new cell and its net had the same name. The net is now ``revision_lane_full_out``.
- As an ``[[extra_bench]]`` entry the bench case ran only in coverage, not in the bench check, so it moved into the ``resets`` run of the copy.
- The first patch held off only the bank's checks, and other modules' checks still fired before the first reset (above).
- Equivalence with the hints of release 1.1 did not decide (table above).

Not checked
===========

- The bench case depends on how Verilator 5.046 fills the start state from seed 286. Another simulator version can move it, and ``make rev-bench-case`` then fails rather than passes.
- From reset the walk never produces code 3, so the new lookup value is seen only by the bad input and by the equivalence proof, not in a passing run.
