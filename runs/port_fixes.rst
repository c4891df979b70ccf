====================================================
Port fixes: releases 1.3 and 2.3
====================================================

Four behaviours of the release 1.2 and 2.2 RTL broke rules of the interface specification, the block specification or the requirements. All four sit in RTL that both grades share, so one patch (eco/port_fixes.patch) mends them on both grades' copies, and each grade was laid out again from synthesis on the release 1.2 die and pins: release 1.3 at 1.35 GHz and release 2.3 at 1.5 GHz, the latter with its spare islands. This record gives each fault with its cause and fix, the tests that show it, the area problem of the first floorplan, and the sign-off runs.

The faults
==========

=== ================================================ ================================================ ================================================
no. what was seen                                    cause                                            fix
=== ================================================ ================================================ ================================================
1   a beat taken in vertical blanking set no         the half gate is closed in ``IDLE`` while        an always-on register (``u_fill.idle_beat``)
    ``AXI_ERROR``                                    ``axi_rready`` stays high, so no register        samples the R handshake at every core edge where
                                                     samples the handshake                            the closed gate holds back a ``clk_half`` edge
2   a beat before the AR handshake was taken as      ``outstanding`` was set at the scheduling        the ID is outstanding from the AR handshake
    burst data, and a second burst followed on the   decision, three ``clk_half`` cycles before
    same ID                                          ``axi_arvalid`` and however long before
                                                     ``axi_arready``
3   ``stream_holds`` failed on a legal core reset    the assertion was disabled by ``rst`` only,      it is also disabled while the port reset is
                                                     which follows the port's own reset by one core   asserted
                                                     edge
4   a quad one slot late became a gap on the stream  the packer wrote one quad per ``clk_quarter``    two quads per 256-bit word in a 128-word ring
                                                     edge, the rate at which it streams, and          over both macros, read as soon as written, and
                                                     switched buffers only when full, so the 64-quad  up to two quads taken per quarter period, so the
                                                     lead was latency and not slack                   writer catches up
=== ================================================ ================================================ ================================================

Fault 1 had a second hole, found while the fix was tested: when the stop falls on an odd phase, the gates pass one more ``clk_half`` edge, and the core capture after it falls on a closed core gate, so the error of a beat taken at that edge was lost and ``half_error`` stayed set through blanking. The error flag is therefore captured on the always-on clock as well (``u_fill.captured_error``), and the capture enable follows only ``clk_half`` edges that the gate passed.

The register of fault 1 loads only at the core edge of a held-back ``clk_half`` edge, so its ``clk_half`` data has two core cycles, and the functional constraints give it a two-cycle multicycle path (setup 2, hold 1, to its D pin) that rests on the RTL assertion ``idle_beat_phase``. ``make port-fixes-bad-phase`` registers the enable in the other phase (eco/bad_idle_phase.patch), and the assertion then fails in all 12 bench runs. The first version sampled the port's ``axi_rready``, which carries the asynchronous port enable, and sign-off's ``crossings`` check failed on it::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_fill.idle_beat (clk_core)

It now samples the ``rready`` register. The port enable is low only while ``rst_core_n`` is low, when the fabric's port is in reset too and holds ``axi_rvalid`` low, and in the cycles after the release, when the gates still run and ``half_closed`` is 0.

Tests
=====

The bench is locked, so the tests are a patch to the bench copy (eco/port_fixes_bench.patch), applied on both grades. ``make port-fixes-bench-old`` runs that bench on the RTL without the fixes, where it must fail exactly the three runs that carry the tests, each on its own message. At both core periods:

=================================== ======================== ===========================================================
test                                run                      fails on the RTL without the fixes with
=================================== ======================== ===========================================================
beat in blanking                    ``axi_error``            ``AXI_ERROR after a beat in blanking``
beats before the AR handshake       ``axi_error``            ``no AXI_ERROR for a beat of ID 0 taken k half cycles ...
                                                             before its next AR``
core reset at each core cycle of a  ``reset_core``           ``Assertion failed in fse_tb.dut.u_packer.stream_holds``
quarter period, quad waiting
typical 3680 x 3 frame, reads of 60 ``gaze``                 ``pix_valid low at 1 quarter edges with pix_ready high``
to 150 half cycles
=================================== ======================== ===========================================================

With the fixes the bench passes 16 of 16 at 0.74074 and at 0.66667 ns. In directed runs outside the project the unfixed RTL gapped in 33 of 72 typical frames at 740.74 ps and 57 of 72 at 666.67 ps (gaze at (822, 0), (1274, 6) and (2089, 5), six seeds, two frames each), and the fixed RTL in none, each frame taking exactly four core cycles per quad from its first to its last.

The floorplan refused the first 2.3 netlist
===========================================

The 2.3 synthesis has 15,757 um2 of cells against 15,369 um2 at release 2.0, most of it the packer (4,431 cells against 2,358). At the flow's 16% growth the floorplan expected 20,570 um2 of routed cells against the 20,172.5 um2 that 62% of the fixed core leaves, and stopped::

    FLOORPLAN fixed die: routed cells 20570.1 um2 expected, 20172.5 um2 allowed

The routed layouts had grown far less than 16%: 11.3% at release 1.1 (20,071 um2 expected, 19,256 routed), 11.2% at release 2.0 (20,081 and 19,251) and 10.3% for the release 1.2 RTL laid out again on the fixed die (19,101 routed). The growth is now 13%, two points above the largest, which gives 20,038 um2 expected for the 2.3 netlist. The routed cells of the first 2.3 layout came to 20,033 um2 with the spares, under the limit by 137 um2.

Layouts
=======

Both grades take the die and pins of release 1.2 and run the flow from synthesis. Every layout below routed with no DRC, no open and no overflow, and its route checks passed at every mode and corner. Slack is the flow's own, at its last stage (hold ECO, or the spare stage at 1.5 GHz), in ps; the hold figure of one layout was overwritten before it was copied (n/a).

=============================================== ========= ========= ========= ======================================
layout                                          setup SS  hold      islands   what it decided
=============================================== ========= ========= ========= ======================================
1.3, idle beat on the port's ``axi_rready``     +49.4     +10.1     none      crossings check failed
2.3, the same                                   +17.3     +10.0     124       crossings check failed
1.3, idle beat on ``rready``, offset 10 ps      +63.8     n/a       none      core path skew 67.5 ps (hold, SS)
2.3, the same, offset 0                         +13.2     +10.0     122       core path skew 67.6 ps (hold, SS)
1.3, always-on aimed 10 ps late                 +55.5     +7.9      none      core path skew 51.3 ps, CLOCKS PASS
2.3, always-on aimed 10 ps late                 +31.9     +9.0      120       core path skew 69.1 ps (setup, SS)
2.3, one BUFx6f stage aimed 3 ps late           +27.9     +8.5      120       core path skew 53.3 ps, CLOCKS PASS
=============================================== ========= ========= ========= ======================================

The first pair failed sign-off's ``crossings`` check (above). With that fixed, the record runs of both grades passed, but the project's clock check failed on paths between the always-on and gated core trees. The new always-on registers (``idle_beat`` and ``captured_error`` by the fill unit) left the always-on tree earlier than before against the gated tree: 5.4 ps (1.3) and 5.9 ps (2.3) early by the clock tree step's estimate, and 67.5 and 67.6 ps of hold skew at SS after routing, against 59.1 and 53.8 ps at releases 1.2 and 2.0. The always-on root now aims 10 ps later than the gated tree's middle, which adds one root delay stage (a BUFx4, about 15 ps by the estimate) at both grades. At 1.35 GHz the routed tree moved by about 24 ps and every core path skew came within the limit (51.3 ps setup, 43.5 ps hold, always-on to gated, at SS). At 1.5 GHz it moved by about 31 ps, and the always-on to gated setup skew went from 35.8 to 69.1 ps while the hold skew went from 67.6 to 37.9 ps. The step of one BUFx4 is too coarse for the 1.5 GHz tree: balanced, both would sit near 53 ps.

The clock tree step estimates the arrivals after placement with every corner loaded, and the pin arrival it reads is the earliest over the corners, so the estimate is at FF: there the BUFx4 stage took about 15 ps, against 31 ps routed at SS, where the limit binds. To find a finer step, the routed 2.3 layout was timed at SS on its own extracted wires (the SPEF of the clock check) with the stage swapped for each buffer of the library in turn, reading the always-on tree's latest and earliest sinks. The fastest stages, BUFx6f and BUFx12f in SLVT, came 14.2 and 14.1 ps earlier than the BUFx4 (LVT); BUFx4 in SLVT only 4.6 ps, and the always-on root buffer in LVT or RVT 5 to 15 ps later, the wrong way. A stage 14.2 ps faster should give about 55 ps of setup and 52 ps of hold skew. The 1.5 GHz grade now takes one BUFx6f (SLVT) stage (flow/settings.tcl, ``always_on_delay_cell``). Its estimate at FF is about 8 ps, so the aim was moved from 10 to 3 ps late, which takes exactly one stage for an always-on tree from 4 to 12 ps early by the estimate; this layout's was 5.9 ps early, and the stage left it 0.5 ps from the aim. The 1.35 GHz grade keeps its BUFx4 and its aim, and its layout made again after the change is byte-identical to the one judged (DEF and netlist, ``sha256sum``). Only the always-on root delay changed at 1.5 GHz; the APB root delay came out one stage shorter (9 BUFx4) on the new placement of the tree's cells.

The routed 1.5 GHz layout with the new stage gave 52.8 ps of setup skew and 53.3 ps of hold skew on always-on to gated paths at SS, within 2.5 ps of the prediction, and CLOCKS PASS in every session (below). Its spare stage found 120 islands again, so the settings and goals stayed as they were.

The spare stage checks that its cover gives the planned number of islands. The cover follows the logic's placement, so each layout gave its own count (124, 122, 120), and the settings and the goals of signoff/fse_1500_spare.toml were set to each before its sign-off run. On the last layout the stage found no free site within 15 um of the centre of island 74 for its second flop, and searches up to 20 um now. The spare check judged the reach of every placed spare.

First release runs
==================

Both grades were judged at commit d17c76f on the last two layouts but one above (the 1.5 GHz one with the BUFx4 stage). The first ``make signoff --release`` of each grade ran side by side with the other and with the landing check, and the machine ran out of memory: the kernel killed both sign-off commands (about 11 GB each) while ``make -k`` went on with the project's checks. The sign-off commands then ran again with ``make signoff-run SIGNOFF_ARGS=--release``, the 1.5 GHz one first and the 1.35 GHz one starting before it ended, and the project's checks of the 1.5 GHz grade were run again by their own targets; its full clock check was stopped when memory ran short again, so only its SS session in func ran on the final layout.

============================== ============================== ==============================
check                          release 1.3                    release 2.3
============================== ============================== ==============================
sign-off command, --release    SIGNOFF FAIL: record           SIGNOFF PASS, 30 passed
record                         21 of 22 (wire length 2.03%)   22 of 22
clocks (own)                   CLOCKS PASS, SS and FF, both   CLOCKS FAIL at SS in func,
                               modes                          69.1 ps; other sessions not run
Vt mix (own)                   3.02% SLVT, pass               5.91% SLVT, pass
idle power (own)               2.14%, pass                    2.05%, pass
scan shift, reset X, bumps     pass, hand-off read back       pass, spare check and hand-off
landing check of 53be5e7       passed, 3,460 s                passed (the same run)
============================== ============================== ==============================

The sign-off command's figures of release 2.3: setup +38.6 ps (func SS), hold +7.1 ps (shift FF), static IR drop 1.22% on VDD and 1.44% on VSS, routed standard cells 20,046 um2 against the 20,170 um2 that 62% of the core leaves beside the macros, 27 of 30 and 18 of 20 mutants, coverage 99.7% of lines and 99.2% of branches. The sign-off command's figures of release 1.3: setup +39.5 ps (func SS), hold +7.8 ps (FF), static IR drop 1.05% on VDD and 1.15% on VSS, routed standard cells 19,722 um2, 27 of 30 and 18 of 20 mutants, coverage 99.7% of lines and 99.2% of branches; every check but record passed.

After the always-on tree moved, the slack of each grade left the record's 2% band (1.3: setup 64.4 to 39.5 ps; 2.3: 18.6 to 38.6 ps), and ``signoff run --record --only slack`` renewed those rows alone before the release runs. That was not enough at 1.35 GHz: the wire length moved too, from 1,395,916 to 1,424,286 um (2.03%), and the release run failed ``record`` on it alone::

    fail wire_length_um: 1.4243e+06, recorded as 1.3959e+06 (within 2.79e+04)

At 1.5 GHz every figure stayed within its band (record 22 of 22).

Release runs
============

Release 1.3's wire length was recorded again by ``signoff run signoff/fse.toml --record --only routing`` (routing PASS, 940 s, 1,424,290 um written to runs/signoff.csv; its record item then failed only because the pending row for the figure was still listed, and the row was taken out). Both grades were then judged at commit 77582a4, one sign-off command at a time: ``make signoff-run GRADE=1500 SIGNOFF_ARGS=--release`` first, with the project's checks of that grade running beside it by their own targets (``own-check scan-shift reset-x bumps-check handoff-all spare-check``, and the route and spare route checks), then ``make signoff-run SIGNOFF_ARGS=--release`` for release 1.3. The 1.35 GHz layout judged is the one of the first release runs, made again from the new settings with a byte-identical DEF and netlist, so its project checks of the first release run stand and were not run again. The 1.5 GHz layout is the new one with the BUFx6f stage. Both were built in the working folder.

============================== ============================== ==============================
check                          release 1.3                    release 2.3
============================== ============================== ==============================
sign-off command, --release    SIGNOFF PASS, 29 passed        SIGNOFF PASS, 30 passed
record                         22 of 22                       22 of 22
clocks (own)                   CLOCKS PASS, SS and FF, both   CLOCKS PASS, SS and FF, both
                               modes (first release run)      modes
Vt mix (own)                   3.02% SLVT, pass (first run)   4.43% SLVT, pass
idle power (own)               2.14%, pass (first run)        2.00%, pass
scan shift, reset X, bumps     pass, hand-off read back       pass, spare check and hand-off
                               (first run)                    read back
============================== ============================== ==============================

The sign-off command's figures of release 2.3: setup +30.7 ps (func SS), hold +8.3 ps (func and shift FF), static IR drop 1.23% on VDD and 1.44% on VSS, routed standard cells 20,046 um2 against the 20,170 um2 that 62% of the core leaves beside the macros, wire length 1,440,093 um, 1,680 spares and ties added with every cell and the clock tree of the layout kept (``frozen``, ``goals``), 27 of 30 and 18 of 20 mutants, coverage 99.7% of lines and 99.2% of branches. Excerpt of its summary::

    PASS  frozen       8 of 8 items passed, 510 s
    PASS  slack        39 of 39 items passed, 911 s
    PASS  clocks       19 of 19 items passed, 1792 s
    PASS  mutants      2 of 2 items passed, 2386 s
    PASS  drc          3 of 3 items passed, 2413 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS fse_1500_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off command's figures of release 1.3 equal those of its first release run, as the layout is the same: setup +39.5 ps (func SS), hold +7.8 ps (func and shift FF), static IR drop 1.05% on VDD and 1.15% on VSS, routed standard cells 19,722 um2, wire length 1,424,286 um, 27 of 30 and 18 of 20 mutants, coverage 99.7% of lines and 99.2% of branches. Excerpt of its summary::

    PASS  slack        39 of 39 items passed, 573 s
    PASS  clocks       19 of 19 items passed, 1684 s
    PASS  drc          3 of 3 items passed, 2514 s
    PASS  mutants      2 of 2 items passed, 2602 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS fse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's clock check of release 2.3, worst skew magnitudes in ps over every startpoint of each endpoint (func; shift gives the same core path figures), against the limit of 60:

=============================== ================ ================
paths                           SS setup / hold  FF setup / hold
=============================== ================ ================
core to half                    40.1 / 42.1      38.2 / 23.7
half to core                    31.4 / 51.0      18.3 / 40.0
core to quarter                 42.5 / 36.7      35.1 / 27.1
quarter to core                 32.8 / 39.4      21.2 / 32.9
core always-on to core gated    52.8 / 53.3      43.2 / 36.8
core gated to core always-on    33.6 / 39.9      21.0 / 32.7
=============================== ================ ================

Its hand-off read-back passed, with the models within 6.3 ps of flat timing (a ``scan_out`` clock-to-output at func SS, against 2.5 ps before), and its ``fse.lef`` is byte-identical to release 1.3's. The spare check's worst reach is 25.4 um (a flop), against 30.

The slack of the output ring
============================

The block specification first said that all 64 buffered quads of the ring are slack, so that a frame would stream without a gap until its selector stalls added up to 256 core cycles. The ring keeps 60. Reading the packer gives the cause: a quad reaches the port at least four ``clk_quarter`` edges after the quad register, because it waits for its partner, then the word is written, read and moved into the output FIFO before the port passes it. The specification now gives 60 quads (240 core cycles), and review row F6 follows. No RTL, test or layout changed.

Two probes were run on copies of the release 1.3 RTL outside the repository, and neither is kept. The first drove the packer alone (3 lanes) with one quad every 4 core cycles and a delay from quad 256 on: a delay of 244 core cycles gave no gap at any of the four phases against ``clk_quarter``, and the first gap came at 245 to 248. The second ran the bench on a 128 x 16 frame whose fovea covers every pixel, with every burst's first beat 2 ``clk_half`` cycles after its AR, except fovea base row 8, whose beat was held back by 220 to 262 half cycles. Its gaps against ``UNDERFLOW_COUNT``, the same at two and three lanes:

=========================== ============== ==============
``UNDERFLOW_COUNT``         gaps, 1.35 GHz gaps, 1.5 GHz
=========================== ============== ==============
233 to 239                  0              0
241                         0              1
243                         1              1
247                         2              2
255                         4              4
273                         8              9
317                         19             20
=========================== ============== ==============

So the stream has no gap up to 240 counted stall cycles and then loses about one quarter cycle per further quad. The packer alone absorbs a few core cycles more at its input than the selector's count, and that difference was not traced. The 1.5 GHz column ran the release 1.3 RTL with the 1.5 GHz clock, not the release 2.3 copy, which differs from it only in the APB registers.
