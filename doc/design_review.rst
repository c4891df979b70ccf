=====================
Plan review findings
=====================

The architecture plan was reviewed twice before design work, by readers who had only the requirements and the plan. The first review (R1 to R9) worked concrete cases through the plan. The second (C1 to C6) read the plan against the requirements only. Each finding below held against the plan and is fixed in the specification. A finding stays open until the test or run that covers it passes in the bench or in a layout run, and the status column says which. The bench runs named here pass in the sign-off command's bench check at commit 5ffb426. In the first whole sign-off run, every bench run but ``gaze`` (whose case file changed during that run) also passed in gate simulation of the routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 24 6

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - high
     - Two slices return to one lane in one cycle (periphery rows ``s`` and ``s+1`` at a word advance). One word is lost or the 5-cycle return is missed.
     - Twelve return ports per lane, one per ring, level and row parity. Banks that share a port (rows ``y`` and ``y+2``) are never in flight together for one lane.
     - ``conflict`` bench run (pixel values), lane assertion that no returned word is dropped, top assertion on the 5-cycle return
     - passed: ``bank_collision`` run on RTL and on the routed netlist, first whole sign-off
   * - R2
     - high
     - Gaze at (1840, 400): the selector waits at the fovea edge in row 0 and the stream never catches up.
     - Prefetch rows 0 and 1 of every stream on ``disp_vsync`` and start the selector only when they are valid. Underflows count only after the first pixel.
     - ``top_edge`` and ``corner`` bench runs, ``pixels_per_kcycle`` at least 1000 and ``UNDERFLOW_COUNT`` 0
     - passed: ``gaze`` run, 1000 pixels per 1,000 cycles, underflow count 0
   * - R3
     - high
     - ``rst_core_n`` alone in mid-frame with the divided clocks stopped leaves ``pix_valid`` and ``axi_arvalid`` high.
     - Divided gates run in reset, port controls are forced low by the asserted reset at once, and a gate closes only after its ports are idle.
     - ``core_reset`` bench run (reset in each cycle of a quad transfer and of an AR handshake), stop into blanking with ``pix_ready`` toggling
     - passed: ``reset_core`` run on RTL and on the routed netlist
   * - R4
     - high
     - Phase counter started from our own reset release, so ``clk_half`` can run one core cycle off the fabric's.
     - ``div_sync`` loads the counter, which no reset clears. Reset release waits for lock. Mismatch flag.
     - ``phase`` bench run: neighbour divider model after every reset and restart, ``div_sync`` in all four phases
     - passed: ``phase`` run on RTL and on the routed netlist
   * - R5
     - medium
     - Sign-off modes hold ``scan_mode`` and ``scan_en``, so the flow never repairs scan hop hold.
     - The flow times with its own SDC in which both are free.
     - shift-mode hold at FF after the clock tree
     - passed: shift-mode hold at FF +7.8 ps after the tree and ECO, sign-off at commit 07bb89f (runs: signoff_pass)
   * - R6
     - medium
     - A commit in blanking is synchronized on a stopped clock and missed by the next frame.
     - Core side of the commit handshake on the always-on clock.
     - ``commit`` bench run
     - passed: ``commit`` run
   * - R7
     - high
     - The first outline left the centre band at 88% density.
     - Outline sized from the expected routed area, bank rows flush with the edges, filter stages in widened channels.
     - first placement: density per region, overflow, layout picture
     - passed: densest 40 um window 58.8%, global route overflow 0 (runs: placement_first)
   * - R8
     - medium
     - Unit cell counts did not match 82k and 52k, and a one-stage lerp misses the cycle.
     - 22k fixed plus 15k a lane, two-stage lerps.
     - first synthesis at two and four lanes
     - passed: counted at two, three and four lanes (runs: synthesis_lanes); a lane costs about 26k cells and the fixed part about 16k, so NUM_LANES is 3, nearest 82k
   * - R9
     - medium
     - Separate root trees leave 330 ps unshared on each side of a crossing, on 2,500 fill-bus endpoints.
     - Root gates at the die centre behind a shared trunk, each crossing captured once.
     - first clock tree: insertion, skew and hold on the crossings at SS and FF
     - passed: insertion, domain skew and launch-to-capture skew on every crossing within limits at SS and FF, worst crossing 50.8 ps (runs: clock_trees). The 107.6 ps first reported was timed without wires (finding P2).
   * - C1
     - high
     - The core edge that ``div_sync`` marks was undefined, so the divided clocks could run one cycle late with a clean SDC.
     - ``div_sync`` is sampled high at the edge where the neighbours' quarter clock rises (block specification, Divider phase).
     - ``phase`` bench run against an independent neighbour divider
     - passed: ``phase`` run
   * - C2
     - high
     - Merging against the last word only makes straddling pixels reread words, 842 pixels per 1,000 cycles in the periphery.
     - Two word slots per return port (one per word parity), merged against both. Per-lane issue queues let a lane wait without stopping the walk.
     - ``workload`` and ``top_edge`` throughput
     - passed: ``workload`` and ``gaze`` runs at 1000
   * - C3
     - high
     - A merged word can come from the previous frame's bottom row (fovea radius 510, 1,020 rows a whole number of lane rounds).
     - Tags hold bank, row and word and are cleared at frame start.
     - ``stale`` bench run: consecutive frames with different data and single-pixel chords
     - passed: ``frames`` run
   * - C4
     - high
     - A slot is refilled while old reads of it wait in a queue behind a long ``pix_ready`` stall.
     - A slot is freed only when the selector has left its row and the bank holds no queued read of it. Rows become valid only after their last SRAM write.
     - ``backpressure`` bench run with long stalls at row ends
     - passed: ``backpressure`` run
   * - C5
     - medium
     - Fill priority counted rows, not time, so three slow streams with margin 0 went ahead of a fovea row needed sooner.
     - Margin is counted in output rows until the first missing row is needed, for the scheduler and for the write threshold.
     - ``workload`` run with ``UNDERFLOW_COUNT`` 0
     - passed: ``workload`` run, underflow count 0
   * - C6
     - medium
     - A shadow write while a commit is pending could mix two gaze updates or block the bus.
     - Commit copies the shadow set into a held set. The shadow stays writable, and a second commit is queued behind the first.
     - ``commit`` bench run (queued commit)
     - passed: ``commit`` run

Review of the first full pass
=============================

The first routed layout (two lanes, commit 07bb89f) was reviewed against the requirements and the plan, and one more fault was found while the interface specification was checked against the RTL. Each finding has its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 24 6

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - P1
     - medium
     - The lane count was chosen from two and four lanes only. Three lanes (93,785 cells) come nearer the planned 82,000 than two (67,875).
     - ``NUM_LANES`` is 3 in the RTL, the Makefile and the documents. This is a change after RTL freeze, and its reason is this finding.
     - synthesis at two, three and four lanes, bench at three lanes
     - passed (runs: synthesis_lanes)
   * - P2
     - medium
     - The project's clock report gave 107.6 ps of launch-to-capture skew from core to half at SS, against 60 ps.
     - The clock report and the power script read no wires: extraction alone does not reach the timer, so each now reads its extraction back as SPEF. With wires the two-lane layout met 60 ps (55.5 ps worst). At three lanes the always-on tree joins the shared trunk at a root buffer beside the gates, and root delays bring each tree to the gated core tree's mean arrival.
     - clock report at SS and FF in both modes on the final layout
     - passed: worst crossing 50.8 ps at SS and 32.4 ps at FF, insertion 345.9 ps (runs: clock_trees)
   * - P3
     - low
     - The supply feed points of the IR-drop analysis were about 500 hand-typed coordinates for one outline.
     - scripts/power_bumps.py derives them from the placed grid (``make bumps``), and CI fails on a list that does not match the outline (``make bumps-check``).
     - ``bumps-check`` in CI, and its self-test on a narrowed die
     - passed
   * - P4
     - medium
     - The floorplan and grid had to follow the new outline.
     - The scripts derive outline, channels, pin regions, taps, straps, bumps and the root-gate position from the netlist. The placement record shows where the lanes and their return ports sit.
     - placement at three lanes: density, global-route overflow, unit picture
     - passed: densest window 58.8%, overflow 0 (runs: placement_three_lanes)
   * - P5
     - medium
     - A write to ``COMMIT`` with ``apb_pstrb[0]`` low while a commit was pending committed again, because unstrobed bytes were merged from the read value, whose bit 0 is ``PENDING``.
     - Only a strobed 1 in bit 0 commits. This is the second change after RTL freeze, and its reason is this finding.
     - ``registers`` bench run: it fails on the earlier RTL and passes now
     - passed


Review of release 1.0
=====================

Release 1.0 was run again from a clean checkout as a new user would run it, and read against the requirements. Each finding has its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 24 6

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - S1
     - medium
     - The README called the design not signed off because the project's own equivalence proof was undecided, although equivalence with the RTL is one of the sign-off command's checks and the proof of the last netlist belongs to CI.
     - ``make signoff`` no longer runs the proof, and ``make ci`` keeps it. The README gives the command's ``rtl`` and ``equiv`` results with their notes as a known weakness.
     - ``make signoff`` of the release run, ``make ci``
     - passed
   * - S2
     - high
     - The equivalence proof of the routed netlist ended inconclusive at three lanes, with 8,125 registers of the reference without partner.
     - The cause is a read past the end of ``lane_full`` in the level selector, whose x no netlist could match in every value. At release 1.1 the job let an x take any value and followed the stages of a second synthesis run. Release 1.2 removes the cause: a lane code past the last lane reads as full at the gate (eco/lane_full.patch, carried into the layout by flow/revision.tcl), and the job holds every x strict.
     - ``make rev-equivalence`` in CI, ``make rev-bad-lane``, sign-off of release 1.2
     - closed: EQUIVALENT with every x strict on the revised layout (runs: release_1_2)
   * - S3
     - medium
     - Five mutants survived the bench (6, 9, 18, 19 and control mutant 104).
     - The bench run ``slow_display`` blends the fovea's coarse level into every pixel and replays a recorded frame under a half-ready display, so a lane-0 pixel that waits on a full output buffer still needs its coarse word. 9, 18 and 19 change no output under the specification's input rules, which formal proofs show: a two-copy miter of the level selector (19), of the fill unit with the real clock control (18), and of the packer and lanes with four lemmas on the other units (9). For 104 a chain of eleven lemmas shows that a fill write never meets a read on bank 1 after a reset and that nothing written before the first reset is read.
     - ``slow_display`` bench run (catches 6), ``make mutant-proofs`` in CI (9, 18, 19, 104), sign-off's mutants check
     - closed: 6 caught, 9, 18, 19 and 104 proved, 27 of 30 and 19 of 20 (runs: mutant_survivors)
   * - S4
     - medium
     - The clock report judged the always-on and gated parts of the core tree apart, so paths between them, all on clk_core, were never measured. Measured, one was at 60.1 ps against 60 at SS.
     - The report judges the core domain whole and every path between the parts, with every startpoint of each endpoint, at SS and FF in both modes. Root delays now match the middles of the trees' arrival ranges, and the always-on tree lost its delay stage.
     - ``make own-clocks`` on the final layout
     - passed: worst core path 59.1 ps, worst crossing 51.7 ps (runs: clock_trees)
   * - S5
     - low
     - CI took 32 minutes 40 seconds against an aim of about 30, measured while other work shared the machine.
     - Measured again alone. The equivalence job, which ran to its 11-minute search limit at release 1.0, now decides in under a minute, and nothing else needed shortening.
     - ``.ci/run`` on a clean clone with an empty HOME and nothing else running
     - passed: 17 minutes 25 seconds, stage times in the README

Review of the 1.5 GHz grade plan
================================

The plan of the 1.5 GHz grade (release 2.0) was reviewed before its first run against the budgets and the limits of the grade, with the release 1.2 figures. Each finding has its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 24 6

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - G1
     - high
     - The floorplan sizes the die from the synthesized area. A resynthesis at 666.67 ps that grows the cells by 0.55% moves the die to 345.87 x 230.58 um, so pins and the LEF abstract move, and at 1.84% more the die is 80,125 um2 and misses the area goal. Held at the released die, the routed cells may grow only from 19,256 to 20,172 um2 within 62%.
     - The grade's floorplan takes the released die (flow/settings.tcl, ``fixed_die``) and the same macro and pin scripts, and stops before placement when the expected routed cells exceed 62% of its core less the macros. signoff/fse_1500.toml keeps ports, pins, pin order and outline against the 1.35 GHz layout in a frozen table.
     - Sign-off ``frozen`` on ``fse_1500``, the floorplan's area check, ``make check-floorplan GRADE=1500``, the LEF comparison in the integration notes
     - passed: frozen 4 of 4 in the release 2.0 run, 20,080.9 um2 expected before placement, 19,251 um2 routed (runs: speed_grade_1500)
   * - G2
     - medium
     - The plan scaled the half and quarter groups by one core period, which holds only for crossings. A quarter-to-quarter path under 287.4 ps today, or a half-to-half path under 143.8 ps, fails at 1.5 GHz, and each group's worst figure is a crossing that hides them.
     - Release 1.2's sign-off timing rescaled per launch and capture pair before the first run, every endpoint under its threshold listed (``make grade-rescale``), and the grade's first placement read by path group.
     - The grade's first placement record (runs: speed_grade_1500)
     - passed: 15 core endpoints under their threshold, none of half or quarter, all met at the grade's first placement (runs: speed_grade_1500)
   * - G3
     - medium
     - The grade's configuration named no design description, so sign-off would run the bench, coverage, mutants and the power workload at 0.74074 ns and fail its power check. The shared sign-off settings fixed the 1.35 GHz SDCs, workload and bumps, and an included file cannot override them. No limit bound the underflow count.
     - The grade has its own patched copy whose design description gives ``clk_core`` at 0.66667 ns (scripts/copy_design.py). The shared settings are split into signoff/fse_common.toml, free of the grade, and fse_grade_1350.toml and fse_grade_1500.toml. The grade's limits add the goal ``bench_underflow_count`` at most 0.
     - Sign-off ``bench``, ``power`` and ``goals`` on ``fse_1500``
     - passed: bench 16 of 16 at 0.66667 ns, power and goals (underflow count 0) in the release 2.0 run
   * - G4
     - medium
     - An identical 1.35 GHz final DEF does not show that a refactor of shared files is harmless: a ``set_max_delay`` of the period gives 740.74 ps, over the locked 0.7407 ns, with no change in the layout. The DEF misses the SDCs as read, the settings split, the release 1.2 revision, the GDS, the hand-off views and the power script's constants.
     - After the refactor, the SDCs as sign-off reads them, the 1.35 GHz synthesized netlists of both releases and their layout netlists and DEFs are compared byte for byte with those before it, and ``make signoff`` of releases 1.1 and 1.2 is run again.
     - Those comparisons and runs (runs: speed_grade_1500)
     - passed: the netlists, DEFs and SDCs as read identical, ``make signoff --release`` of release 1.1 (29 passed) and 1.2 (30 passed) with ``record`` 21 of 21 and every project check passed (runs: speed_grade_1500)

Review of the spare-cell plan
=============================

The plan of the spare-cell base (release 2.1) was reviewed before its first run against the budgets and the checks that judge the release, at limits and mode changes. Each finding has its fix and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 24 6

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - P1
     - high
     - The project's clock check takes every register clock pin as a sink and walks the trees from the clock ports. The spare flops' clock pins are tied low, so it would find them unreached, judge no figure and fail at every corner and mode.
     - The clock check counts a clock pin that no tree reaches but a tie cell holds as tied, reports each one, and fails unless the tied pins are exactly the spare flops of the spare list (scripts/clock_report.py ``--spares``). Any other unreached pin still fails.
     - The clock check on the release 2.1 layout, and ``make clocks-floating-spare GRADE=1500``, in which one spare flop's clock pin is left floating
     - passed: 248 tied clock pins, exactly the spare flops, and CLOCKS PASS at SS and FF in both modes with release 2.0's figures; the floating pin failed the check as it must (runs: spare_cells)
   * - P2
     - high
     - Sign-off's frozen check fails on an ``except`` name that matches no change it prints. Only the spare flops print (as added registers under ``logic`` and added sinks under ``clock_tree``), so an except list of every spare and tie would fail on the gates and ties. A metal-only fix prints nothing under ``base_layers``, so any except list would fail there.
     - signoff/fse_1500_spare.toml excepts the spare flops by the one pattern ``spare_i*_dff*``, with its reason. A later metal-only fix keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline`` with no except list (specification, Spare cells).
     - Sign-off ``frozen`` on ``fse_1500_spare``
     - passed: frozen 8 of 8 in the record and release runs of ``fse_1500_spare``, the pattern allowing 248 changes under ``logic`` and under ``clock_tree`` (runs: spare_cells)
   * - P3
     - medium
     - The flow reads only the LVT and SLVT libraries and keeps RVT cells out, so an RVT spare in the layout netlist would stop the scan shift simulation for want of a model, and the equivalence libraries would miss it.
     - Every spare is LVT (flow/spare_settings.tcl), and the spare check fails on any spare that is not.
     - The spare check, the scan shift and the equivalence proof of the release 2.1 netlist in CI
     - passed: every spare LVT in the spare check, the scan shift through all 16 chains of the release 2.1 netlist, EQUIVALENT in the proof (runs: spare_cells)
   * - P4
     - medium
     - A plain flop used by a later fix as a status bit could never be put on a scan chain by a metal change, while every functional register of the design is scanned.
     - The spare flops are ``SDFHx1`` (LVT) with scan enable and scan input tied low like their other inputs, and the specification says how a fix threads a used spare into the nearest chain.
     - The spare check (flop type and ties), ``make spare-check-selftest``
     - passed: 248 spare flops, all ``SDFHx1`` with every input tied, and both bad inputs caught (runs: spare_cells)
   * - P5
     - medium
     - Sign-off's ``clock_tree`` compares cells, places and sinks but not wires, and a goal of "nets rerouted at most what the stage reports" cannot fail. If the router ripped up a gated core leaf net beside an island, frozen and goals would pass while routing alone moved the always-on to gated hold skew (53.8 of 60 ps) by 5 to 10 ps.
     - Spares go on sites that no release 2.0 wire crosses on M1, V1 or M2. The stage holds every start net as a special net while it routes the tie nets, and counts the start nets whose wires changed. The goal on nets rerouted was fixed before the first full run at the number of tie nets, two per island (248).
     - Sign-off ``goals`` on ``fse_1500_spare``, the stage's count of rerouted start nets, and the clock check on the release 2.1 layout
     - passed: 0 start nets rerouted by the stage's count and by a net-by-net comparison of the DEFs, goals 9 of 9 with 248 nets rerouted (the tie nets) against at most 248, core tree path skew 53.8 ps as at release 2.0 (runs: spare_cells)
   * - E1
     - high
     - The stitcher orders flops by tree with the APB tree last, and all 1,246 APB scan flops lie in chain 15. Both new flops in chain 15 would make it 1,735 flops against 1,733, and the scan shift fails on balance; one of them in another chain would sit beside another tree's flops with no lockup latch.
     - Both flops go into chain 15 at the APB link nearest them, and chain 15's first flop (``u_fill.product_low[8]``, half tree) moves in metal to the end of chain 14, whose last flop is on the same tree and is no synchronizer. The stage writes a new chain description.
     - The scan shift through all 16 chains of the release 2.2 netlist, with its balance and tree checks as they were
     - passed: chains 14 and 15 hold 1,734 flops each, 16 chains shifted in 3,476 cycles (runs: apb_error_fix)
   * - E2
     - medium
     - A set and a clear of bit 6 at one edge cannot happen under APB4, but equivalence explores any inputs: an unmapped setup phase followed by an access phase at 0x010 with ``apb_pwdata[6]`` and ``apb_pstrb[0]`` high makes both true. An RTL where the clear wins against gates where the set wins fails ``equiv``, ``rtl`` and the proof.
     - The set wins, as for the core events, in the RTL patch and in the gates (the status flop's OAI22 puts the set term in its first pair), and the contention table of the interface specification has the row.
     - Sign-off ``equiv`` and ``rtl`` on ``fse_1500_fix``, and the proof of the 2.2 netlist with every x strict
     - passed: equiv 6 of 6 and rtl 7 of 7 in the record run; the proof EQUIVALENT once the proof's copy names the flops as synthesis does (runs: apb_error_fix)
   * - E3
     - medium
     - The new flops' D pins and the read data register's new input are new endpoints of APB input ports. In shift at SS the APB registers are clocked about 40 ps after the scan clock's reference, and the existing port paths meet hold (+4.5 ps) only through hold buffers at their endpoints, so a tap ahead of those buffers through two spare gates can go negative.
     - Every new and changed path timed in both modes at SS, TT and FF before the goals were committed, inputs taken behind existing hold buffers where there are any (``apb_pstrb[0]`` behind ``hold26555``) or from registers, and spare buffers where a path still misses.
     - ``make fix-paths``, the trial's timing groups, and sign-off timing on ``fse_1500_fix``
     - passed: the new flops' D pins keep at least +18.4 ps of hold (shift FF), every changed path at least +8.8 ps (shift TT, an existing ``apb_psel`` path that gained), so no spare buffer was needed; sign-off hold +3.9 ps on the release 2.1 path (runs: apb_error_fix)
   * - E4
     - low
     - Run as on release 2.1, the clock check wants exactly 248 tied spare flops and fails on 246, and the spare check fails on the used spares' inputs and outputs, or on an incomplete island if they are dropped from the list.
     - One committed list of used spares (flow/fix_spares.tsv), which the stage must reproduce, is read by the clock, spare and hand-off checks: tied clock pins are the spare flops less the used ones, each used flop must be on the APB tree, used cells are exempt from the tie and open-output rules, and the delivered spare list keeps its format with the used spares as a view of their own.
     - The clock and spare checks on the 2.2 layout, ``make clocks-used-tied`` (a used flop left tied) and ``make spare-check-used-selftest`` (an unused spare driving a net, a listed spare that is fully tied)
     - passed: 246 tied clock pins and both used flops on ``clknet_leaf_6_clk_apb``; spare check PASS; every bad input failed as it must (runs: apb_error_fix)
   * - E5
     - high
     - Applying the 2.2 patch to the grade's own RTL copy re-synthesizes and re-places the whole grade, so the fix would start from a new layout that already holds the change, ``make signoff GRADE=1500 RELEASE=2.0`` would judge that layout, and a frozen start that make itself builds can't show that it moved.
     - Release 2.2 has its own RTL copy (build/g1500/design22), synthesis, bench, cases and model, and the grade's copy and every input of releases 2.0 and 2.1 stay as they were. The stage stops unless the release 2.1 DEF has the committed sha256.
     - ``make signoff GRADE=1500 RELEASE=2.1`` and ``RELEASE=2.0`` with ``record`` after the change, and ``make fix-bad-start``, the stage on a start DEF with one line more
     - the stage stopped on the changed start as it must; ``make signoff GRADE=1500 RELEASE=2.1 --release`` after the change gave SIGNOFF PASS with ``record`` 21 of 21 and every project check passing; the sign-off command of release 2.0 on the same build gave SIGNOFF PASS with ``record`` 21 of 21 (its project checks were not run again) (runs: apb_error_fix)

Review of the port fixes
========================

The fixes of the AXI4 read port and the pixel stream (releases 1.3 and 2.3) change the fill unit's outstanding rule, add an always-on capture of R beats while the half gate is closed, and replace the packer's ping-pong buffers by a ring of two-quad words. The changed specification was reviewed against the requirements by one reader who had no part in it and did not read the RTL, and who worked cases through it at frame ends, resets, mode changes and the limits. Each finding has the answer that the design gives, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 30 24 6

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - F1
     - high
     - With a burst outstanding only from its AR handshake, a frame end that waits only for outstanding bursts could close the gates while a decided AR still waits for ``axi_arready``: ``axi_arvalid`` would stay high through blanking and the fabric would take an AR at every ``clk_half`` edge that no register sees.
     - The design already waits: the fill unit's busy flag covers every stage from the decision to the AR handshake and the last beat, and the gates close only with it low. The specification (Stopping and starting) and the interface (Frames) now say so.
     - The RTL assertion ``ports_idle_when_closed`` (gates closed only with the fill idle and ``pix_valid`` low) in every bench run, and the ``axi_error`` run's case that holds the AR of a row past the frame's last quad on ``axi_arready`` for 3 us: ``FRAME_DONE`` must stay clear until the read is no longer pending, and both frames must be exact
     - passed: the held-AR case of ``axi_error`` and the assertion in every run, bench 16 of 16 at both grades in the landing check of commit 53be5e7 (runs: port_fixes)
   * - F2
     - medium
     - The rule that a word is read only when the output FIFO can take both its quads left open whether the quad that the port passes at that edge is counted. Without it, a reader that waits behind the writer at every other edge delivers two quads in three edges, and a 64-quad lead can still gap.
     - The packer counts it (``pix_ready`` reaches the read issue), so a waiting reader loses one edge at most and the four-quad FIFO covers it; the specification says so. The path from ``pix_ready`` to the macro enables has half a ``clk_quarter`` period.
     - The ``gaze`` run's typical frames with slow reads (no gap), the ``backpressure`` and ``slow_display`` runs, and sign-off timing of the ``pix_ready`` paths
     - passed: ``gaze``, ``backpressure`` and ``slow_display`` in the same bench runs; sign-off setup on the pixel stream ports met at both grades
   * - F3
     - low
     - The passed-over counts of the fill scheduler were said to reset when a stream's burst is outstanding, which no longer names the time from a decision to its AR handshake.
     - No decision is made in that time, since one burst at a time moves from the decision to the AR handshake, so no count changes; the specification says so.
     - The ``frames`` and ``axi_error`` runs (one burst per ID, bench check)
     - passed: ``frames`` and ``axi_error`` in the same bench runs
   * - F4
     - low
     - A ``div_sync`` pulse in another phase moves the neighbours' divided edges before ours follow, so a transfer that they make at their edge in between is seen by no register.
     - Not a change of this work. The specification now states that transfers are not defined until the counter follows, and that software recovers with ``rst_core_n``.
     - The ``phase`` run (phase mismatch and lock); no bench case makes a transfer at a mismatched edge
     - open: the specification states it; no bench case
   * - F5
     - low
     - If the AXI port enable released before the core domain leaves reset, a beat at a ``clk_half`` edge in between would be taken while the fill unit is in reset, with the half gate open, so no register reports it.
     - ``axi_rready`` stays low until the first ``clk_half`` edge after the core leaves reset, because the ``rready`` register is cleared by that reset. The interface says so.
     - The ``reset_core`` run's case with a stray beat at each of the first 8 ``clk_half`` edges after four core resets: ``axi_rready`` low at the first two core edges, and ``AXI_ERROR`` set once a beat is taken
     - passed: the stray-beat case of ``reset_core`` in the same bench runs; without the fixes it takes 5 to 7 beats and sets no ``AXI_ERROR``
   * - F6
     - low
     - The slack of the output ring is not renewed within a frame when the selector itself stalls, since it never runs faster than one pixel per core cycle, so several separate stalls in one frame add up.
     - The specification states the budget: lane lag is caught up, selector stalls are not, and a frame whose stalls add up to more than 60 quads (240 core cycles) has gaps.
     - The ``gaze`` and ``workload`` runs (no underflow, no gap, at least 1000 pixels per 1,000 cycles)
     - passed: ``gaze`` and ``workload`` in the same bench runs, 1000 pixels per 1,000 cycles and no underflow
