=====================================
Spare cells (release 2.1)
=====================================

Release 2.1 is the routed release 2.0 database with 124 islands of tied-off spare cells, added by the scripted stage flow/spare.tcl (``make spare GRADE=1500``). This record covers the stage's first runs and their fixes, the trial with one island, the sign-off runs of release 2.1, and the trace of release 2.0's lower IR drop that was left open at release 2.0.

The stage
=========

The stage reads build/g1500/flow/final/fse_final.odb, the release 2.0 database after fill, and writes build/g1500/flow/spare/. Its log gives, for the layout of this record:

.. code-block:: text

   SPARE logic cells 112433 in 5302 bins of 2.7 um, 1996 dense
   SPARE islands 124
   SPARE cells 1736, fill and decaps removed 1657
   SPARE start nets held 117649
   SPARE tie nets routed 248, start nets rerouted 0

It takes about 4 minutes at 8 threads, 94 s of it in the detailed router. ``make spare-repeat GRADE=1500`` runs the stage a second time in a folder of its own and compares the two DEFs with ``cmp``: the same DEF from both runs (1 minute 48 seconds for the second).

First runs and fixes
====================

**Neighbours rerouted.** The first whole run placed 86 islands and let the router add the tie nets to the routed database as the release 1.2 revision stage did. The router cleared 267 violations of its first pass by moving wires of 127 release 2.0 nets, mostly M3 jogs next to an island (a comparison of the two DEFs' wiring, net by net, found the same 127). Setting the wire type or dont_touch does not stop this. The stage now copies every wire shape of every start net into special wiring of that net and marks the net special before it routes, so the router can only route the tie nets around them, and afterwards removes the special wiring and gives the nets back their own wires. The stage compares each start net's wire shapes before and after, and the DEF comparison agrees: 0 start nets rerouted.

**Sites under M2.** That first run also put cells on sites that release 2.0 wires cross on M2, because a rewrite of the site search had dropped the wire spans from the blocked list. With the start nets held fixed, the router then found no access point for two pins of one spare OAI22 (DRT-0073) and stopped. With the wire spans restored, every spare stands clear of M1, V1 and M2 wires.

**Reach.** With 5.4 um bins and a reach of 27 um from a bin's middle, the cover gave 86 islands, and the spare check found 63 logic cells farther than 30 um from some kind of spare (worst 32.1 um). The reach had left no room for a cell's place inside its bin (up to 5.4 um) or for the spread of an island's cells (up to 15.8 um on one crowded island, 3 to 8 um on most). The bins are now 2.7 um and the reach 24 um, 18 um in bins at least 60% full. The cover gives 124 islands, and the worst reach is 25.2 um.

**End-of-line keep-out.** The route checks of the first 124-island layout found two violations, both ``Lef58EolKeepOut`` between the end of a release 2.0 M2 wire and the M2 of a spare scan flop (``spare_i89_dff1``). Sites had kept 18 nm from old wires, and M2's end-of-line keep-out reaches 31 nm. With one M2 pitch (36 nm) the check finds none, and the cover still gives 124 islands.

=========================================== ============== ================ ================
figure                                      first run      124 islands,     124 islands,
                                                           18 nm            36 nm
=========================================== ============== ================ ================
islands, cells added                        86, 1,204      124, 1,736       124, 1,736
start nets rerouted                         127            0                0
router violations after the stage           0              0                0
route check DRC (``check_drc``)             not run        2                0
worst reach of any kind (um)                32.1           25.8             25.2
=========================================== ============== ================ ================

The trial
=========

``make spare-trial GRADE=1500`` places the first island alone (14 cells, 2 tie nets) in build/g1500/spare-trial, and ``signoff run signoff/fse_1500_spare.toml -D flow=build/g1500/spare-trial --out build/g1500/so-trial`` judged it with part of the checks. What each did with the island's tied inputs, open outputs and removed fill:

=============================== =========== ====================================================================
check                           trial       what it did with the spares
=============================== =========== ====================================================================
``frozen``                      pass        ``logic`` and ``clock_tree`` each printed the two spare flops, which
                                            the one except pattern ``spare_i*_dff*`` allowed; the gates, ties and
                                            the removed fill printed under no kept item
``structure``                   pass        tied inputs and open outputs gave no finding; the listed latches,
                                            constant outputs and unread inputs are release 2.0's (4, 12, 5)
``placement``                   pass        the spares and the refill are legal
``equiv``                       pass        the spare flops are added registers with no output, not compared
``slack``, ``corners``          pass        no path starts or ends at a spare: the flops' clock is a constant
``electrical``, ``parasitics``  pass        the tie nets are extracted and within limits
``crossings``, ``lvs``          pass        nothing new; the tie nets trace to the spare pins in the GDS
``routing``                     not judged  the machine ran out of memory with other runs beside it, and the
                                            kernel ended the sign-off process
``clocks``, ``sdc``,            not judged  lost with the same process
``constrained``,
``exceptions``, ``rtl``,
``drc``, ``goals``
=============================== =========== ====================================================================

The checks that the trial lost were judged on the whole layout in the record run below, and so were the project's clock, scan-shift, Vt and power checks, which never ran on the trial layout. We saw no problem in the trial that needed a fix before all islands were placed, and the fixes above came from the stage's own runs and its route checks.

Spare cells in full
===================

``signoff run signoff/fse_1500_spare.toml --record`` at commit e9eaaf4 (35 minutes at ``-j 8``) gave SIGNOFF PASS with 29 checks passed and wrote the figures of runs/signoff.csv. That layout still had its taps and end caps set to placed instead of fixed, because the stage set every locked cell back to placed at its end, and the release 2.0 database holds those cells locked. The stage now sets back only the cells that it locked, and checks that every start cell keeps its place, orientation and status. The DEF of commit f98380e differs from the record run's only in the status of those 9,853 cells, and the spare list is the same.

``make signoff GRADE=1500 SIGNOFF_ARGS=--release`` on a clean checkout of commit f98380e, with build/ empty, rebuilt the grade from synthesis, ran the spare stage, and gave SIGNOFF PASS on ``fse_1500_spare``: 30 checks passed, among them ``lock``, ``frozen`` (8 of 8), ``goals`` (9 of 9) and ``record`` (21 of 21 against the figures above). Every project check passed on the 2.1 layout: Vt mix (SLVT 5.27%), clocks (248 tied clock pins, exactly the spare flops, core insertion 339.0 ps, core tree paths 53.8 ps), idle power (2.22%, 1.4431 of 64.9556 mW), the scan shift through all 16 chains, the four-state reset simulation, the bump list, and the hand-off views read back (models within 8 ps of flat timing, the spare list equal to the stage's and the spare check passing on the delivered DEF and netlist). The whole run took 80 minutes 34 seconds. Its sign-off figures are those of the record run to the last digit.

The goals were written with the configuration, before the first full run, from the plan of 124 islands:

.. code-block:: text

   PASS  goals        9 of 9 items passed
         cells_added/min   1736 (at least 1736)
         cells_added/max   1736 (at most 1736)
         cells_removed     0 (at most 0)
         cells_resized     0 (at most 0)
         cells_moved       0 (at most 0)
         nets_rerouted     248 (at most 248)
   PASS  frozen       8 of 8 items passed
         note: logic: frozen.except allows 248 changes
         note: clock_tree: frozen.except allows 248 changes

Sign-off counts the 248 new tie nets as rerouted nets, so the goal is met with nothing to spare: a single release 2.0 net ripped up by the router would fail it, as the plan intended.

============================================ ================== ==================
figure (sign-off, and the project's checks)  release 2.0        release 2.1
============================================ ================== ==================
setup WNS, func SS (ps)                      +38.4              +38.3
hold WNS, shift SS (ps)                      +4.5               +4.5
hold WNS, shift TT (ps)                      +6.5               +7.7
core insertion, SS (ps)                      339.0              339.0
worst core tree path skew, SS (ps)           53.8               53.8
tied clock pins (clock check)                0                  248, the spare flops
idle over full load                          2.22%              2.22%
SLVT share of cells                          5.35%              5.27%
placed cells                                 112,433            114,169
routed standard-cell area (um2)              19,251             19,439
static IR drop VDD / VSS                     1.252% / 1.272%    1.252% / 1.203%
worst reach of a spare of each kind (um)     no spares          25.2 (nand)
============================================ ================== ==================

The VSS worst point moved from the south-west corner of the die (20.682, 1.620) um to the north-west one (20.844, 228.960) um, both at the end of a bank-channel row fed from one side (below). At the old point the drop fell from 8.90 to 8.27 mV, and island 118 now stands on those rows. We have not traced why the island lowers the drop there. The spares draw only leakage, and the solver scripts, sources and grid are the same in both runs (scripts/ir_compare.py on the two sign-off folders).

Release 2.0 again
=================

Release 2.0 shares the grade's build up to the final database, and its patched copy's design description now names the grade's functional SDC. ``make signoff GRADE=1500 RELEASE=2.0 SIGNOFF_ARGS=--release`` at commit f98380e, on a checkout built from empty at commit 2144cf0 and then updated (no release 2.0 stage input changed between the two), gave SIGNOFF PASS on ``fse_1500`` with 30 checks passed, ``record`` 21 of 21 against release 2.0's figures, and every project check passed (SLVT 5.35%, idle 2.22%, clocks, scan shift, reset, bumps, hand-off read-back). An earlier attempt stopped before sign-off because the 1.35 GHz start layout, built by a sub-make, took ``RELEASE=2.0`` from the command line; that sub-make now names release 1.2 itself (commit 2d6c45e).

IR drop of release 2.0
======================

Release 2.0 signed off at 1.252% (VDD) and 1.272% (VSS) of static drop, against release 1.2's 1.499% and 1.392%, with 11.6% more power (13.0% more in the standard cells) on the same die, grid, bumps, corner and workload. We traced it from the two release runs' ``ir`` and ``power`` outputs with scripts/ir_compare.py (``--before`` and ``--after`` the two sign-off folders, with the two DEFs). The bump lists, grid, solver settings, corner and workload window are the same in both runs. Only the single worst node fell: the average, median and 99th-percentile drops rose by 11 to 16%, with the power.

In both layouts the worst node of each rail is a clock leaf buffer on the first sites of a bank-channel row. Those rows start at the macro halo, and the M5 strap on that side stands in the halo, where no followpin runs, so the first 3.5 to 4.5 um of each channel row is fed from one side only, through the M2 to M5 stack at the next strap. That stub is about 110 ohm (28 ohm per um of M1 and M2 followpin), so release 1.2's 40.1 uW buffer at (301.4, 172.5) um put 6.3 of its 10.5 mV on the stub alone. At 1.5 GHz the clock tree has 574 leaf buffers instead of 472 for the same registers, and the median leaf draws 35.6 uW instead of 39.1 uW. Release 2.0's worst stub holds a 35.5 uW buffer at the same 3.8 um, which gives 8.77 mV.

============================================ ==================== ====================
figure                                       release 1.2          release 2.0
============================================ ==================== ====================
worst drop VDD / VSS (mV)                    10.49 / 9.74         8.77 / 8.90
worst VDD node                               (301.374, 172.530)   (301.374, 86.130)
buffer there, power (uW)                     BUFx16f, 40.1        BUFx16f, 35.5
distance to its feed via, current in it      3.80 um, 56.5 uA     3.80 um, 44.7 uA
nearest VDD bump                             12.6 um              22.8 um
VDD median / 99th percentile node drop (mV)  1.776 / 3.674        1.974 / 4.266
clock leaf buffers, median power (uW)        472, 39.1            574, 35.6
============================================ ==================== ====================

Nearness to a bump and the load around the worst point do not explain the change: release 1.2's worst point is the nearer to a bump, and release 2.0's has more load around it. The lower peak therefore comes from where one buffer landed and is not margin. A 50 uW buffer (release 2.0 has several) on such a stub would bring VDD to about 11 mV (1.6%), an estimate from the reports and not a new solve, still within 2%. Keeping clock buffers off the first and last 4.5 um of channel rows, or a strap at each channel-row end, would remove the effect. Neither was tried. The activity files were not compared toggle by toggle (the workload window, cycle count and energy were), and why the faster tree has 102 more leaf buffers was not traced.

Not checked
===========

- The trial lost its ``routing``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``rtl``, ``drc`` and ``goals`` checks to the machine's memory (above), and the project's checks did not run on it. All of them ran on the whole layout.
- The record run's layout had its taps and end caps set to placed, not fixed. Its figures were not measured again on the layout of commit f98380e, whose release run stands above.
- The 31 nm end-of-line keep-out between new tie wires and restored release 2.0 wires was judged by the route checks' ``check_drc`` and sign-off's DRC deck, not by the router, which saw the held wires as special wiring.
- Why island 118 lowers the VSS drop at the south-west corner was not traced.
- No spare was used. The clock leaf connection (about 2 ps a 30 um leaf) and the threading of a spare flop into a chain are planned in the specification and untried.
