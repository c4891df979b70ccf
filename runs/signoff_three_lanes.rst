===================================
Sign-off at three lanes
===================================

The three-lane layout went through two whole sign-off runs. The first (layout of commit 2f052e7, ``signoff run signoff/fse.toml -j 6``) passed every check but ``record``, whose figures still came from the two-lane layout: cells, areas, wire length and power had grown with the third lane. The project's clock report then failed four crossings, which the second clock tree fixed (runs: clock_trees). The layout of commit e8d100d was run with ``--record`` (``signoff run signoff/fse.toml -j 6 --record``) and gave SIGNOFF PASS, 28 checks passed and the rest not applicable. The same layout came out identical, to the byte of its DEF, from a clean checkout built with ``make layout``.

======================================= ================== ==================
figure                                  two lanes, 07bb89f three lanes, e8d100d
======================================= ================== ==================
synthesized cells (sign-off's count)    67,909             93,765
die, um2                                71,038             79,570
cell area after layout, um2             14,383             19,225
setup slack, worst mode and corner      +63.8 ps           +52.2 ps (func SS)
hold slack, worst mode and corner       +7.8 ps            +7.6 ps (shift SS)
IR drop, VDD and VSS                    1.28%, 1.42%       1.50%, 1.38%
router violations, DRC                  0, 0               0, 0
wire length                             1.056 m            1.366 m
power in the workload window, TT        194.8 mW           205.7 mW
coverage, lines and branches            99.5%, 98.7%       99.5%, 98.9%
mutants caught, all and control         26/30, 19/20       26/30, 19/20
======================================= ================== ==================

A few lines of the report::

    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD 1.4951 % (at most 2), 10.5 mV at clkbuf_leaf_254__06176_ (301.374, 172.53)
          drop/VSS 1.3827 % (at most 2), 9.68 mV at clkbuf_leaf_254__06176_ (301.374, 172.8)
    PASS  clocks       19 of 19 items passed
          port_skew/func/SS/clk_core 0.015231 ns (at most 0.037037)
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS fse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst IR drop sits at a leaf clock buffer in the north-east of the die. The DRC deck ran on 168 of the die's 840 windows, drawn by sign-off, and 192,963 markers in 16 rules that stock blocks break too were not judged.

The project's own checks on the same layout all pass: ``make own-vt`` gives 3.05% SLVT cells, ``make own-power`` 1.35 mW idle against 57.33 mW at full load (2.36%, limit 15%), and ``make own-clocks`` the trees and crossings of runs/clock_trees. The idle and full-load figures are the first taken with the wires of the layout, so they are not comparable with the 2.79% of the two-lane record.

Open after this run:

- Mutants: 4 of 30 survive in the full set and 1 of 20 among control mutants. Survivor 6 is new at three lanes. It holds ``unreferenced`` high in lane 0's issue stage after a reference is added, so a slot that a waiting pixel still needs may take a new word. The selector issues a pixel only when the lane has room for it at its output, so a referenced slot is normally released within the 4-cycle return. The mutant can only show when a pixel of lane 0 still waits for a word, held by bank contention or a fill write, at the moment a later pixel of lane 0 needs another word of the same parity, and no bench run reaches that in lane 0 at three lanes. The RTL assertion that a requested slot has no references would catch it, but the mutants run on a netlist without assertions. A bench run for it is not written yet. Survivors 9, 18, 19 and the control survivor 104 survived the two-lane run as well, and have no better test yet either.
- The checks' figures rest on typical-only SRAM views wherever a path or a power figure touches a macro, so those figures are estimates.

Release run
===========

Release 1.0 is commit b7bc6a7. On a clean checkout of its parent 6548d1e, with build/ empty, ``make layout THREADS=8`` rebuilt the layout, and its final DEF equals that of e8d100d byte for byte. The checkout then moved to b7bc6a7, which adds only the recorded figures, the README picture, a note in an older record and a Makefile target outside the stages, so ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=6`` found every stage up to date and ran sign-off under the release bars and every project check:

===================================== ==============================================================
step                                  result
===================================== ==============================================================
``signoff run ... --release``         SIGNOFF PASS, 28 passed, ``record`` 21 of 21 figures as recorded
own-vt                                3.05% SLVT, pass
own-clocks                            pass, worst crossing 50.8 ps at SS, core insertion 345.9 ps
own-power                             2.36% (1.3533 / 57.3347 mW), pass
scan-shift                            16 chains of 1,733 or 1,734 flops, 3,476 cycles, pass
reset-x                               pass
equivalence                           **INCONCLUSIVE (exit 2)**, no relation found for the registers
bumps-check                           pass, VDD 35 and VSS 28 bumps
handoff, handoff-check                pass, models within 6.7 ps of flat timing
===================================== ==============================================================

``make signoff`` therefore ended with an error, on the equivalence check alone. The miss was then listed in signoff/pending (``equivalence_layout``), where ``make ci`` and ``make signoff`` report it and go on, so the design is not signed off. The landing check (``.ci/run``) on a clean clone of commit 136e4e7, with an empty HOME, passed in 32 minutes 40 seconds while the release run shared the machine, of which the equivalence job took about 11.

Equivalence, fourth attempt
===========================

The equivalence job of the routed netlist against the RTL now ends EQUIVALENT (exit 0). ``make equivalence`` took 57 s at ``THREADS=6`` on the routed netlist of the release run, of which the equivalence checker took 37 s and at most 3.4 GB.

We first split the proof. Against the synthesis netlist the old job was just as undecided, with 2,403 registers of the reference without partner, so the scan flops, lockup latches and clock trees of the layout were not the cause. Names were not either. The flops carry the same names in the synthesis and layout netlists, where the layout adds only the four lockup latches, and the reference's registers pair through their output nets (``u_frame_seq.offset_release``) although their cells have generated names (``_25126_``). Of the 256 registers without partner that the report names, 255 are in the level selector. The other is bit 26 of ``offset_release``, which synthesis removed as unread.

The cause is the gate of the level selector, ``lane_full[stage_lane[8]]`` (fse_level_sel.sv, line 384). At three lanes ``stage_lane`` has two bits, so the index can be 3 and the read passes the end of the three-bit vector, which the RTL leaves as x. From reset the index never reaches 3, because the walk wraps at ``NUM_LANES - 1``. The checker also compares from power-up states in which it does, though, and the old job asked the netlist to agree there with every value of that x. Synthesis took ``lane_full[1]``, so no netlist could. Every enable of the selector's pipeline depends on this read, which is why its registers found no partner. At two lanes the index has one bit and the read stays inside the vector, and the same job passed.

We changed the job in two ways. An x of the reference may now take any value, which is the usual reading of RTL against a netlist. The checker is also guided by the inner stages of a second synthesis run, which show the value that synthesis chose for the read, and the recipe stops unless that run gives the flow's netlist byte for byte. Neither change decided the proof alone (about 4 minutes each against the synthesis netlist, both inconclusive). With the resets named in the reset mode and registers without a reset set to values chosen after it, the job had not decided after 20 minutes against the synthesis netlist, and we stopped it.

=================================== ===================== ======================
figure                              release run           fourth attempt
=================================== ===================== ======================
verdict                             INCONCLUSIVE (exit 2) EQUIVALENT (exit 0)
time of the equivalence job         875 s at 8 threads    37 s at 6 threads
registers without partner           8,125                 none
compare points proved               0 of 3,265            3,265 of 3,265
register bits, reference / netlist  27,927 / 28,472       27,927 / 28,472
=================================== ===================== ======================

The compare points are the 224 outputs, 3,032 pins of the 20 macros and 9 other points. The netlist count holds the flops, the latches of the clock gates and the lockup latches. The copy in which ``apb_prdata[0]`` and ``[1]`` trade drivers still ends not equivalent (exit 1), in about 5 minutes.

Since any value now passes where the reference holds an x, the pass also covers the x defaults of 178 multiplexers of the reference, which the findings name beside the read. The two-lane reference has 130 of the same defaults and passed with every x held strict. A job that fixed only the ``lane_full`` read to ``lane_full[1]`` in a copy of the reference and kept every other x strict had not decided after 15 minutes. As before, the scan paths are compared with ``scan_en`` held at 0 only, and glitches on clocks and resets are not looked for. The tool settings and log lines are in tools/README.rst. The read itself could be closed in the RTL with a four-entry vector or a default, once the RTL is open for changes again.

Release 1.1
===========

Release 1.1 is commit 3230519. On a clean checkout of commit 26dd0fc with build/ empty, ``make signoff SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_JOBS=6`` rebuilt every stage to GDS, and its final DEF equals byte for byte that of the layout built earlier in another folder from the same stage inputs (commit 74338c3). The sign-off command failed one item, the recorded wire length::

    FAIL  record       20 of 21 items passed, 0 s
            fail wire_length_um: 1.3992e+06, recorded as 1.3659e+06 (within 2.73e+04)

The clock-tree change of commit 74338c3 had moved the layout's figures, and runs/signoff.csv still held those of e8d100d. ``signoff run --record --only routing,placement,slack,power`` on the same layout renewed them (commit 3230519). A clean checkout of 3230519, sharing that build folder, then ran ``make signoff-run SIGNOFF_ARGS=--release``. Every stage was up to date, since 3230519 changes no stage input, and the sign-off command ran again under the release bars. The project's checks are those of the first run, on the same layout. Between the two commits the bench gained the run ``slow_display`` and split its frame-start task, so the idle-power script's workload activity comes from the bench of 26dd0fc. The sign-off command's own power figure, from the workload run on the routed netlist, is the same in both runs (205.798 mW).

===================================== ==============================================================
step                                  result
===================================== ==============================================================
``signoff run ... --release``         SIGNOFF PASS, 28 passed, ``record`` 21 of 21 (second run)
own-vt                                3.43% SLVT, pass
own-clocks                            pass, worst core path 59.1 ps, worst crossing 51.7 ps, core insertion 341.2 ps, all at SS
own-power                             2.36% (1.3571 / 57.4632 mW), pass
scan-shift                            16 chains, 3,476 cycles, pass
reset-x                               pass
bumps-check                           pass, VDD 35 and VSS 28 bumps
handoff, handoff-check                pass, models within 3.0 ps of flat timing
===================================== ==============================================================

The first run's sign-off figures, which equal the second's on every item that both judged: setup slack +49.2 ps (func SS), hold slack +6.9 ps (shift FF), IR drop 1.50% on VDD and 1.39% on VSS, DRC and router violations 0, LVS pass, coverage 99.5% of lines and 98.9% of branches, die 79,570 um2 and 19,256 um2 of cells. Its mutants check caught 26 of 30 and 19 of 20 with the bench of 26dd0fc. The second run had the bench run ``slow_display`` too, and caught 27 of 30 and 19 of 20, with survivors 9, 18, 19 and 104 (runs: mutant_survivors).

The equivalence proof of the routed netlist is not part of ``make signoff`` any more. It runs in CI. The landing check (``.ci/run``) on a clean clone of commit 09eaf95, whose stage inputs are those of release 1.1, with an empty HOME and nothing else running, passed in 1,045 s and proved this layout's netlist equal to the RTL, with the verdict EQUIVALENT and exit status 0 (the checker's own lines are in tools/README.rst), and shifted the pattern through every chain::

    SCAN_SHIFT PASS 16 chains, 3476 cycles

Its stage times are in the README.

Release 1.1 in one run
======================

The release above took two runs, because the recorded figures had to be renewed between them. To show that one run now does it, ``make signoff SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_JOBS=6`` ran once on a clean checkout of commit 5df7aee, with build/ empty and an empty HOME. Its stage inputs are those of 3230519. It rebuilt every stage to GDS, and the sign-off command and every project check passed. It took 7,264 s, on a machine that was also running the mutant proofs (runs: mutant_survivors).

::

    SIGNOFF PASS fse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s

===================================== ==============================================================
step                                  result
===================================== ==============================================================
``signoff run ... --release``         SIGNOFF PASS, 28 passed, ``record`` 21 of 21
own-vt                                3.43% SLVT, pass
own-clocks                            pass, worst core path 59.1 ps, worst crossing 51.7 ps, core insertion 341.2 ps, all at SS
own-power                             2.36% (1.3571 / 57.4632 mW), pass
scan-shift                            16 chains, 3,476 cycles, pass
reset-x                               pass
bumps-check                           pass, VDD 35 and VSS 28 bumps
handoff, handoff-check                pass, models within 3.0 ps of flat timing (862 port arcs a corner)
===================================== ==============================================================

Since ``record`` passed all 21 items against the figures recorded at 3230519, the rebuilt layout gives the release's figures: setup slack +49.19 ps (func SS), hold slack +6.89 ps (shift FF), wire length 1.3992e6 um, die 79,570 um2 with 19,256 um2 of cells, 93,765 synthesized cells, and 205.8 mW in the sign-off command's power check. The mutants check again caught 27 of 30 and 19 of 20.
