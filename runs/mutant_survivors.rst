================
Mutant survivors
================

The sign-off mutants check left five survivors on the three-lane design: 6, 9, 18 and 19 in the full draw and 104 among the control mutants. One of them breaks a real case that no run reached, and it now has a bench run. The other four change nothing at any output in any sequence that the specification allows, so no bench run can catch them. All four, 9, 18, 19 and 104, are now proved equal to the design under the specification's input rules, and ``make mutant-proofs`` repeats the proofs in every landing check.

Survivor 6 and the slow display
===============================

Mutant 6 holds ``unreferenced`` high in slot 7 of lane 0's issue stage (the fovea's coarse level, odd row, odd word). The issue stage can then send a new word to that slot while a pixel that the lane has not yet filtered still reads the old one. The lane filters that pixel with the new word.

That needs a lane 0 pixel to stay in the lane for several cycles, and only a full output buffer does that. The packer of release 1.2, with ping-pong buffers of 64 quads, stopped taking quads only at a buffer boundary while the display was slower than the engine, so the places where lanes stalled were fixed by the frame. In the workload frame lane 0 stalled three times (rows 1 to 3) with a later pixel waiting for a new word of slot 7. All three lay inside the fovea, where the blend factor is 0 and the coarse word has no weight, so the pixels came out right even with the mutant on. The display patterns we tried (random ready from 5 to 90%, toggling ready, stalls at row ends, slower DRAM) and the other cases never put such a stall in a blended pixel.

The new run ``+test=slow_display +case=workload +seed=12`` takes the workload case and runs three frames with a display that is ready at half of its edges:

1. the case's frame, checked against the reference model,
2. the same program with the fovea's blend band written to start at 0 (``BAND_START`` 0, ``BAND_SCALE`` 0x400), so the coarse level counts in every fovea pixel, with an always-ready display, which the sink records,
3. that program again under the slow display, checked against the recording.

Pixels depend only on the configuration and the DRAM image (block specification, Per-pixel arithmetic), so frames 2 and 3 must match. The sink also checks ``pix_sof`` and ``pix_eol`` of the recorded frame against their quad positions. Any case can be named with ``+case=NAME``.

On the release 1.2 RTL with mutant 6 on, frame 3 differed in one quad at each of the three stalls::

    ERROR 55564.750 ns sink: frame 1 quad 1356: got sof 0 eol 0 data be1d754aa470130981425e66832de8,
          expected sof 0 eol 0 data be1d754aa470130981425e64f331e2
    BENCH FAIL

The run passes on the RTL, on the design with no mutant on, and on the synthesized netlist from three random starts and from all ones.

Survivors that change no output
===============================

We ran every bench run with each of these mutants on and hashed every output port at every core cycle and ``apb_prdata`` at every APB edge. The hashes equal those of the unmutated design in all twelve runs.

Mutant 9 holds the packer's ``active`` at 1 between frames. ``active`` only lets the packer pop a quad that a lane offers. A lane makes quads only from pixels of the running frame, and the packer and the selector count the same quads from ``FRAME_SIZE``. A frame starts only after the last one's final quad has left, or after a core reset that empties the lanes. So no lane offers a quad while the unmutated ``active`` is 0. The proof below shows it.

Mutant 19 turns the clear of ``stage_x[5]`` into a write of address 7, which ``stage_x [1:5]`` does not have, so the register keeps its old value across a reset or a frame start. ``stage_x[5]`` feeds only the horizontal coordinate units, whose results are used only for a valid pixel at the gate. A valid pixel reaches stage 5 only through an enabled shift from stage 4, which loads ``stage_x[5]`` with its own x. The stale value therefore sits only in empty stages. The proof below shows it.

Mutant 18 holds the first stage of the fill port's reset synchronizer at 1, so ``port_enable`` rises one ``clk_half`` edge early. ``axi_rready`` and ``axi_arvalid`` also need registers that the core domain's synchronous reset clears, and that reset ends at least three core cycles after ``rst_core_n`` rises, never before the port synchronizer's normal release. The early release lets nothing through. We drove ``rst_core_n`` low in mid-frame for 0.3, 0.8, 1.5, 2.3, 3.0 and 80 ns. Only the 0.3 ns pulse, shorter than one core cycle, gave a difference (``axi_rready`` high for one ``clk_half`` cycle while the core was still in reset). The specification requires 80 ns. The proof below shows it under that assumption.

Mutant 104 inverts ``urgent`` in the write grant of bank 1, one of the fovea's base banks. The inverted term only matters when a fill write and a queued read meet on the bank. A base bank holds one row, a slot is refilled only after its row has been released and its queued reads served, and a row is read only after its last write (block specification, Ring banks and slots). So writes and reads never meet on a base bank. A probe on every run saw them meet only on coarse banks (4, 5, 10, 11 and 16). The proof below shows it.

Proofs
======

Each proof compares the design with a copy that carries the mutant, made by a patch in tests/formal/ applied to a copy of the RTL in the build folder, with the mutated module renamed so that both can be read together. The RTL is read with ``read_slang --ignore-assertions``, because the frontend rejects the units' concurrent assertions, so each harness gives its checks as plain signals that the script turns into formal assertions, assumptions and covers. SymbiYosys runs the proofs. Both copies start from one arbitrary register state, share every input, and every output of the unit is compared in every cycle (or every formal step) after the first reset, valid or not. Inputs are free except for the rules quoted below, each with its place in the specification. Every helper invariant is an assertion that the same run proves. Each proof also has a bad copy, a change that does reach an output, which must fail.

.. list-table::
   :header-rows: 1
   :widths: 10 28 34 14 14

   * - mutant
     - harness
     - assumptions
     - engine
     - time
   * - 19
     - two ``fse_level_sel``
     - reset in the first cycle, free after it
     - ``smtbmc z3``, k-induction depth 4
     - 14 to 17 s
   * - 18
     - ``fse_clock_ctrl`` with two ``fse_fill``, all clocks
     - ``rst_core_n`` low for at least 108 core edges, ``div_sync`` periodic or free, ``scan_mode`` static
     - ``abc pdr`` and ``smtbmc yices``, k-induction depth 4
     - 22 to 27 s
   * - 9
     - two ``fse_packer`` with three lanes each, and four lemmas on the other units
     - frame size in its range, reset of at least 24 core edges, ``div_sync`` one cycle in four with at most two irregular cycles in a reset
     - ``smtbmc yices``, k-induction, and ``abc pdr``
     - 145 to 164 s
   * - 104
     - two banks 1 from power-up, and ten lemmas on the bank, fill, sequencer, selector, clock control, packer and configuration crossing
     - reset of at least 4 to 24 core cycles, ``div_sync`` one cycle in four, AXI4 bursts of exactly ``arlen`` + 1 beats and read data only for an open burst, frame size in its range
     - ``smtbmc yices`` and ``z3``, k-induction, and ``abc pdr``
     - 133 s, six jobs side by side (commit 7bfc1ec)

``make mutant-proofs`` ran the first three in 200 s (commit f0b02a8, three threads each) and all four in 294 s (commit 7bfc1ec). It fails unless every task ends PASS. ``make mutant-proofs-bad`` runs the bad copies and fails unless each fails. Yices serves where every sum is 28 bits or narrower.

Mutant 19
---------

The harness holds ``fse_level_sel`` twice with ``NUM_LANES`` 3. A script (``tests/formal/mutant_19_pairs.py``, run under ``yosys -y``) maps the memories to registers, pairs every register bit of the design copy with the bit of the same name in the mutant copy (204 registers), stops if one has no partner, assumes each pair equal at power-up and asserts 193 of them in every cycle. The other eleven registers may differ, but only while their stage is empty:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - helper
     - statement
   * - ``stages_equal[0]``
     - ``stage_valid[5]`` implies equal ``stage_x[5]``
   * - ``stages_equal[1]``
     - ``stage_valid[6]`` implies equal ``offset`` in ``u_base_u`` and ``u_coarse_u``
   * - ``stages_equal[2]``
     - ``stage_valid[7]`` implies equal ``sample`` in both units
   * - ``stages_equal[3]``
     - ``stage_valid[8]`` implies equal ``texel``, ``frac`` and ``step`` in both units
   * - ``lanes_in_range``
     - after the reset, ``walk_lane`` and every ``stage_lane`` are below 3

The set closes at stage 8, because the texel fields enter an issue queue only on ``gate_pass``, which needs ``stage_valid[8]``. The lane helper is needed because the gate reads ``lane_full[stage_lane[8]]``, which has no bit 3 at three lanes, and the solver may choose that undefined bit differently in each copy. A first run without it failed in the base case from a power-up state with ``stage_lane[8]`` = 3. The cover task ``stale`` shows that the copies do differ: right after the reset ``stage_x[5]`` is 0 in the design and 1 in the mutant with stage 5 empty, and later ``u_base_u.texel`` differs with stage 8 empty. ::

    SBY 19:52:21 [mutant_19_prove] summary: successful proof by k-induction.
    SBY 19:52:21 [mutant_19_prove] DONE (PASS, rc=0)

The bad copy also inverts bit 0 of ``walk_sample``. The proof fails on that register pair at step 2, and a run with the register pairs removed fails on ``release_y`` four cycles after the reset::

    SBY 19:52:34 [mutant_19_outputs] summary:   failed assertion mutant_19.check_outputs_equal_1 at  step 4

The same miter with its helper invariants given to ``abc pdr`` had not finished after 10 minutes, so the proof rests on k-induction.

Mutant 18
---------

The harness holds the real ``fse_clock_ctrl`` with its three root gates (on the project's behavioural model of the kit's clock gate), connected as in ``fse_top``, and two copies of ``fse_fill`` that share ``clk_half``, ``rst`` and every other input. The other units' inputs to both are free. SymbiYosys runs with ``multiclock on``, and a small module read with ``read_verilog -formal`` (``tests/formal/mutant_18_clock.v``) toggles ``clk_core`` at every formal step. ``rst_core_n`` is free at every step, so it can fall between core edges and its asynchronous action on ``port_enable`` is compared too. Every fill output (``take_*``, ``fill_busy``, the AXI outputs, ``wr`` and ``axi_error``) is asserted equal at every step.

Assumptions:

* ``rst_core_n`` stays low for at least 108 core edges: "Each reset must be held low for at least 80 ns (8 ``clk_apb`` cycles, which is 108 ``clk_core`` cycles) with both clocks and ``div_sync`` running" (block specification, Resets).
* ``div_sync`` is high one core cycle in four from an arbitrary phase (block specification, Divider phase). The tasks ``lemma_free`` and ``prove_free`` leave it free, and the proof holds there too.
* ``scan_mode`` keeps its power-up value, so both modes are covered.
* The comparison starts with ``rst_core_n`` low, from one state in both copies.

The proof has two steps on the same harness. ``abc pdr`` proves ``design_quiet``: outside scan, while the design's port synchronizer holds 01, ``rready`` and ``ar_valid`` are 0. That is the only state in which the two ``port_enable`` signals differ, and ``rst`` is still set then, because it falls only at a locked phase-2 edge at least three core edges after ``rst_core_n`` rises. k-induction then assumes the proved lemma and proves ``copies_match`` (every fill register equal, and the mutant's second synchronizer stage ahead of the design's only while the first stage is set) together with the output equalities. ::

    [mutant_18_lemma] Property proved.  Time = 1.70 sec
    [mutant_18_prove] summary: successful proof by k-induction.

``make proof-18-bad`` (425 s) runs three checks. A copy whose port synchronizer loses its asynchronous clear fails at step 223, when the design's ``axi_rready`` drops at the second reset and the bad copy's does not. The true mutant with no pulse length assumed fails at step 2, with ``axi_rready`` high for one ``clk_half`` cycle after a pulse between two core edges, which is the case the bench runs found. A cover shows that after a reset of 108 edges the two ``port_enable`` signals do differ while ``rready`` and ``ar_valid`` are 0. The lemma also fails with an assumed pulse of one core edge and passes from two.

Mutant 9
--------

Whether a lane offers a quad while the packer is idle depends on the selector, the lanes, the packer, the configuration crossing and the clock control together, and a flat proof on ``fse_top`` does not finish. The proof is therefore a chain of five lemmas, each on the real RTL of one or two units with the rest free and some datapaths cut. Each assumption of a lemma is a rule of the specification or the guarantee of another lemma, written as the same expression over the same signals.

.. list-table::
   :header-rows: 1
   :widths: 12 32 30 26

   * - lemma
     - units and cuts
     - assumptions
     - guarantee
   * - miter
     - ``fse_packer`` against the mutant, each with three ``fse_lane``; lane quad data and macro read data cut and shared
     - ``scan_mode`` 0, one power-up state, reset at the first core edge, the lanes lemma
     - every unit output equal in every step
   * - lanes
     - three ``fse_lane`` and ``fse_packer``
     - frame size at ``frame_start`` in its range (interface specification, Global registers), the control and select lemmas
     - no quad is offered to an idle packer, and an idle packer has seen the frame's last pixel pushed
   * - select
     - ``fse_level_sel`` with its issue stages; readiness and request views cut
     - frame size unchanged and no ``frame_start`` until the frame's pixels are pushed (control and lanes lemmas)
     - the lanes get at most the frame's pixels, none outside a frame and none in a ``frame_start`` cycle
   * - config
     - ``fse_cfg_cdc``, both clocks, every input free
     - none
     - the active frame size changes only with ``config_load`` or the reset
   * - control
     - ``fse_clock_ctrl`` and ``fse_packer``, with a macro model that keeps only the last-quad flag
     - ``div_sync`` one cycle in four, at most two irregular cycles in a low pulse of ``rst_core_n`` (block specification, Divider phase; interface specification, Contention and ordering), ``rst_core_n`` low for at least 24 core edges (108 specified), the config lemma
     - ``frame_start`` only while the packer is idle, and the frame size unchanged while it is active

Pixels are followed as a position in raster order against the frame size latched at ``frame_start`` (``tests/formal/mutant_9_frame.svh``), so no lemma multiplies a row by the width and the whole specified range of frame sizes is allowed. The helper invariants include: every register of the two copies equal except ``active``, and the design's ``active`` implying the mutant's; each lane's held pixels matching its pipeline and queued quads; the walker, pipeline and issue stages holding exactly the pixels between the walk and push positions; and the place of the quad flagged last in the output buffers through the reset window.

In the miter, each lane's quad data and each output macro's read data are one free value shared by both copies. That is sound because the miter also asserts that every other lane register and every macro pin is equal in both copies, so both datapaths see the same inputs from the same state, and the real values are one choice of the shared ones. The lanes and select lemmas step on the core clock while the control lemma steps at half core cycles. Their shared facts are about registers that change only on core edges, which we argue here and no tool checks. ::

    proof-9: miter prove: SBY 20:47:56 [mutant_9_miter_prove] DONE (PASS, rc=0)
    proof-9: control prove: SBY 20:48:33 [mutant_9_control_prove] DONE (PASS, rc=0)

The bad copy drives ``pix_valid`` from the output register alone, so a quad leaves while the pixel port is in reset, and the miter fails at step 1. That bad copy tests the output stage and not the path through ``active``: a bounded search for a pop-related change had not reached an output difference at depth 8 when it was stopped. Removing the push assumption from the lanes lemma gave a FAIL, and removing either assumption of the select lemma left its induction failing, so those assumptions are needed. A cover of the control lemma reached the state after a frame's last pop in 69 steps.

Mutant 104
----------

Mutant 104 differs from the design only in a cycle in which a fill write arrives at bank 1 while a read heads its queue. In that cycle the design writes when ring 0 is urgent and reads otherwise, while the mutant does neither when ring 0 is urgent and writes and reads the SRAM at once when it is not. The proof shows that the design never lets the two meet on bank 1 after a reset, and that the cycles before the first reset leave nothing behind that a later read can see. It is a chain of lemmas, each on the real RTL of one to four units with the rest free and some datapaths cut, in which every assumption is a rule of the specification or the guarantee of another lemma, written as the same expression over the same signals. Two earlier attempts proved parts of the chain but left three links open: the release order of the selector, a frame start with reads still queued, and the cycles before the first reset. The chain now closes as follows.

.. list-table::
   :header-rows: 1
   :widths: 13 27 33 27

   * - lemma (sby file)
     - units
     - guarantee
     - assumes
   * - bank (``bank``)
     - design and mutant ``fse_bank`` #(3, 1), SRAM read data cut and shared
     - every port and SRAM pin equal from one start state
     - F with ``rst`` low, F' in every cycle
   * - power (``power_bank``)
     - design and mutant bank 1 from one power-up state, SRAM reduced to one watched word at an arbitrary address
     - returns (data when valid) and ``pending`` equal in every cycle, every output equal from the first reset on
     - F, R1, address and fill bounds after the reset, at most one clock edge before the reset acts
   * - write (``write``)
     - clock control, fill unit, frame sequencer and bank 1, all clocks
     - a write to bank 1 only while slot 1 of stream 0 is filling, a take only into a free slot, F: no write arrives at bank 1 while a read is queued or arriving there, F' the same for queued reads in every cycle
     - R1, E1, AXI4 read data only for an open burst, reset and ``div_sync`` rules
   * - control (``control``)
     - clock control, packer and frame sequencer
     - E1: outside a running frame the sequencer requests no row; CFG: the whole active configuration stays as the frame start found it until the frame's pixels are handed to the lanes
     - configuration lemma, lanes lemma of mutant 9, walk end, reset of 24 edges
   * - config (``config``)
     - configuration crossing
     - the active set changes only with ``config_load`` or the reset
     - none
   * - walk end (``walk``)
     - level selector
     - the frame's pixels handed over imply ``walk_done``, and the frame height holds while the walker or pipeline is busy
     - frame size range, CFG for the frame size, frame start only after the frame's pixels are handed over (mutant 9)
   * - order (``order``, ten steps)
     - level selector, datapaths cut
     - ``release_y`` and its value three cycles earlier never pass the row of a pixel in the walker, the pipeline, a lane's issue queue or issue register
     - frame height range and held (walk end)
   * - read (``read``, 64 steps)
     - level selector and frame sequencer
     - R1: a read arrives at bank 1 only while slot 1 of stream 0 is valid
     - order, CFG, walk end, take only into a free slot (write)
   * - fill (``power_fill``)
     - clock control, fill unit, frame sequencer and bank 1
     - a valid slot 1 of stream 0 has every word of ring 0's row width written since the reset
     - AXI4 bursts of exactly ``arlen`` + 1 beats, E1, configuration, reset and ``div_sync`` rules
   * - address (``power_select``)
     - level selector
     - a read to bank 1 has a word address of at most (width - 1) / 4 of ring 0
     - CFG for the width, walk end
   * - clock (``power_clock``)
     - clock control
     - bank 1's clock has at most one edge before the reset acts
     - ``rst_core_n`` asserted at the start

The read side carries the gate's readiness check through the pipeline. A ring 0 pixel of panel row y needs only base row v0 (its vertical sample falls on texel centres, so there is no second row), and it asks bank 1 only when v0 mod 4 is 1. The sequencer found that row valid in slot 1 four cycles before the gate, through ``slot_valid``, ``ready_cur`` and ``ready_next``, the selector's ``ready_now`` and ``ready_after`` and ``gate_ready``. The slot then stays valid until the request has arrived, because a take needs a free slot, the done flag acts only on a filling slot, and a release needs the slot's row below ``row_release``, which is v0 of ``release_y`` three cycles earlier, and the order lemma puts that below every row still held. Once a read is queued, the bank's ``pending`` holds the release off.

The write side bounds time from a frame start. Reads left in bank 1's queue at a frame start drain in at most 19 cycles (a cover on the bank alone found 13), and the first write of the new frame reaches bank 1 20 core cycles after the frame start at the earliest, because the sequencer refills five stages and the fill's request, take, select, address and AR stages each take a ``clk_half`` cycle. Without the AXI4 rule that read data come only for an open burst, an early write at 14 cycles would be possible. Reads that arrive later find the slot valid (R1), so by the write guarantee no write meets them.

Before the first reset acts, the two copies can write bank 1's SRAM differently in one or two words. The power miter watches one word at an arbitrary address and shows that after the reset a read of it comes only after a write of it, from the fill bound (every word up to (width - 1) / 4 written before the slot becomes valid, under AXI4's ``rlast`` rule), the address bound and R1. Because a later reset can meet a fill write in its first cycle too, the watched flag is cleared by every reset.

Large conjunctions of the invariants of the order and read lemmas did not decide in 10 minutes with either k-induction or ``abc pdr``, although each piece alone is inductive. Those two lemmas are therefore split into steps, one sby task each, and each step assumes only steps that earlier tasks proved. The read lemma's queue invariants are split by lane and entry with parameters. Assuming a proved invariant in a later step is sound because the earlier task proved it over every reachable state of the same harness.

``make proof-104`` runs the 83 tasks in 21 jobs, six side by side with one thread each. It took 133 s in the landing check on a clean clone of commit 7bfc1ec with nothing else running. ``make proof-104-bad`` runs eleven bad inputs, all of which fail: the bank miter against a copy that no longer writes at once when no read waits (step 1), the write lemma without R1 (F fails at step 71), the control lemma without the configuration lemma (CFG fails at step 63), the order lemma with a cut ``walk_sample_q`` (step 4), the read lemma with the release row one row later than the order lemma allows (R1 fails at step 34: slot 1 goes free under a held pixel), the power miter without the fill bound (the mutant's power-up write is read back), the fill lemma without the ``rlast`` rule, the address lemma without the steady width, and the walk-end, configuration and clock lemmas each with an assumption removed or a start out of reset. Covers, run once and not in make, reached a write to bank 1 and a frame start with reads still queued (write, step 71 and 85), a request to bank 1 with the slot valid (read, step 31), and a valid slot with the watched last word written (fill, step 79).

Steps argued and not checked by a tool:

* The write lemma steps on every ``clk_core`` half period and assumes R1 at every step, while the read lemma proves R1 at every ``clk`` edge. R1 is about registers on ``clk``, which hold between edges and while the clock is gated. The read lemma likewise assumes the take guarantee in every cycle, where the write lemma proves it before every core edge that reaches the sequencer.
* From equal bank 1 outputs the rest of the engine is equal: every other unit is the same RTL in both copies, the sequencer is in reset in the one cycle where ``row_done`` may differ, and a lane loads a returned word only under ``ret.valid`` (``take_first`` and ``take_second`` in ``fse_lane``).
* The lemmas assume resets of 4 to 24 core cycles where 108 are specified, which covers every longer reset, and the control lemma uses mutant 9's lanes lemma, proved by ``make proof-9``.

First attempt on mutant 19
--------------------------

The first attempt compared the two copies of ``fse_level_sel`` with no helper invariant and nothing assumed about the power-up state. ``abc pdr`` gave no answer in 16 minutes (frame 14), ``yosys-abc`` with ``scorr`` and ``pdr`` none in 10, and BMC with ``smtbmc z3`` took 7 minutes a step from step 5. The cause was that the copies differ register by register in empty stages, so the invariant that closes the induction is conditional, and signal correspondence finds only plain equalities. The proof above states those conditions.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 40

   * - mutant
     - case it breaks
     - run and check
     - result
   * - 6
     - lane 0 pixel held by a full output buffer while a later pixel needs a new word in the same slot, in a blended fovea pixel
     - ``slow_display``, the slow-display frame against the recorded frame
     - caught: ``frame 1 quad 1356: got ... 5e66832de8, expected ... 5e64f331e2``
   * - 9
     - none, no lane offers a quad between frames
     - ``make proof-9``
     - proved equal, five lemmas
   * - 18
     - only a ``rst_core_n`` pulse under one core cycle, below the specified 80 ns
     - ``make proof-18``
     - proved equal under the specified reset
   * - 19
     - none, the stale ``stage_x[5]`` stays in empty stages
     - ``make proof-19``
     - proved equal
   * - 104
     - none, a fill write never meets a read on bank 1
     - ``make proof-104``
     - proved equal, eleven lemmas

========================================= ================== ==================
figure                                    before             after
========================================= ================== ==================
bench runs                                11                 12
mutants caught, all                       26 of 30 (87%)     27 of 30 (90%)
mutants caught, control                   19 of 20 (95%)     19 of 20 (95%)
survivors proved equal to the design      0                  4 (9, 18, 19, 104)
coverage, lines                           99.543%            99.543%
coverage, branches                        98.904%            98.904%
bench time, all runs one after another    5.1 to 5.6 s       7.0 to 8.5 s
========================================= ================== ==================

The mutant scores are sign-off's, which does not count a proof of our own. The bench times were taken back to back on a shared, loaded machine, against the 40 s limit. The ``slow_display`` run takes about 2 s of it.

Open
====

The proofs hold for ``NUM_LANES`` 3 and for a comparison that starts at the first reset (9, 18) or from a shared power-up state with the reset in the first cycle (19). The proof of 9 allows a reset of 24 core edges and up to two irregular ``div_sync`` cycles in it, and it argues, without a tool, that lemmas stepping on the core clock and on half core cycles share their facts soundly. Its bad copy tests the output stage, not the path through ``active``. On the release 1.2 RTL the catch of mutant 6 rested on where the 64-quad buffer boundaries fell in the workload frame, so a change of the output buffering, the lane FIFOs or the run length can move the stalls and needs the catch checked again, as it was after the port fixes (section The fixed RTL). The run was not repeated on the routed netlist.

The fixed RTL (releases 1.3 and 2.3)
====================================

The port fixes (runs: port_fixes) rewrote the packer and changed the fill unit's outstanding rule. Sign-off's mutants check on the fixed RTL caught 27 of 30 in the full draw and 18 of 20 control mutants at both grades (record runs of ``fse`` and ``fse_1500_spare``). The full draw's survivors are 9, 18 and 19 as before. Mutant 6 is caught. The control draw numbers the old mutant 104 as 102, the same change (``urgent`` inverted in bank 1's write grant), and has a new survivor, 109.

Proofs 18 and 19 passed on the fixed RTL as they were, once the miter of 18 connected the fill's new inputs and compared its new registers (``captured_error``, ``idle_beat``). Proofs 9 and 104 share the invariants of the packer (mutant_9_control_state.svh), which named the registers of the ping-pong buffers and had to be written again for the ring. The path of a quad, oldest first, is now the output FIFO below ``out_count``, the pending read's two quads, the ring words from ``read_pointer`` to ``write_pointer``, the held quad, and the quad register entries below ``quad_count``. While the packer is active no entry on the path carries the last flag, after the last pop exactly the youngest does, and once ``done_toggle`` moves the path is empty. Helper facts bound the ring to 128 words, tie ``room`` to a ring that is not full, and tie ``quad_early_enable`` to phase 1. The control lemma runs as two tasks (reset window and clock facts at depth 44, then the output path at depth 2 assuming them), and proof 104's as three. Its write and fill lemmas mark an ID outstanding at the AR handshake, with every stage's stream number below 6. Mutant 9's patch applies the same change as the draw, ``active``'s next value held at 1 behind the frame start branch.

On a machine loaded to about 11 of 15 cores, at 4 threads in all, ``make proof-9`` passed its 6 tasks in 358 s and ``make proof-104`` its 85 tasks in 387 s. ``proof-9-bad`` failed at step 1 (8 s), and all 11 checks of ``proof-104-bad`` failed where they failed before (175 s). Mutant 9's miter now takes about 220 s against 84 s before, spent in one inductive step over the ring; ``abc pdr``, z3 and a rotated form of the ring check did not shorten it. Beside the points argued and not checked by a tool that are listed above, the split lemmas share facts between tasks of one harness, and the macro stand-in keeps only the two last flags of a word (bits 122 and 245), since the other bits reach only data, ``sof`` and ``eol``.

Control mutant 109 holds bit 2 of entry 17 of ``queue_rank`` in bank slice 8 at 0. That bit is lane 2's second queue entry, and it is set only when lane 2's second read reaches bank 8 while four other reads are queued there. A probe with the bit stuck at 0 passed all 12 runs, and no bank ever held more than 3 queued reads in them, bank 8 no more than 2. By the specification a lane issues one pixel at a time with at most two reads of one bank in flight, a 16-pixel run of the middle ring needs at most three words of a row, and a bank serves a read at least every second cycle, so five queued reads seem out of reach at three lanes. That is an argument with a probe behind it and not a proof, so mutant 109 stays a survivor. No bench run is written for it.
