================
Mutant survivors
================

The sign-off mutants check left five survivors on the three-lane design: 6, 9, 18 and 19 in the full draw and 104 among the control mutants. One of them breaks a real case that no run reached, and it now has a bench run. The other four change nothing at any output in any sequence that the specification allows, so no bench run can catch them. Three of these, 9, 18 and 19, are now proved equal to the design under the specification's input rules, and ``make mutant-proofs`` repeats the proofs in every landing check. Mutant 104 is not proved.

Survivor 6 and the slow display
===============================

Mutant 6 holds ``unreferenced`` high in slot 7 of lane 0's issue stage (the fovea's coarse level, odd row, odd word). The issue stage can then send a new word to that slot while a pixel that the lane has not yet filtered still reads the old one. The lane filters that pixel with the new word.

That needs a lane 0 pixel to stay in the lane for several cycles, and only a full output buffer does that. The packer stops taking quads only at a 64-quad buffer boundary while the display is slower than the engine, so the places where lanes stall are fixed by the frame. In the workload frame lane 0 stalls three times (rows 1 to 3) with a later pixel waiting for a new word of slot 7. All three lie inside the fovea, where the blend factor is 0 and the coarse word has no weight, so the pixels came out right even with the mutant on. The display patterns we tried (random ready from 5 to 90%, toggling ready, stalls at row ends, slower DRAM) and the other cases never put such a stall in a blended pixel.

The new run ``+test=slow_display +case=workload +seed=12`` takes the workload case and runs three frames with a display that is ready at half of its edges:

1. the case's frame, checked against the reference model,
2. the same program with the fovea's blend band written to start at 0 (``BAND_START`` 0, ``BAND_SCALE`` 0x400), so the coarse level counts in every fovea pixel, with an always-ready display, which the sink records,
3. that program again under the slow display, checked against the recording.

Pixels depend only on the configuration and the DRAM image (block specification, Per-pixel arithmetic), so frames 2 and 3 must match. The sink also checks ``pix_sof`` and ``pix_eol`` of the recorded frame against their quad positions. Any case can be named with ``+case=NAME``.

With mutant 6 on, frame 3 differs in one quad at each of the three stalls::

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

Mutant 104 inverts ``urgent`` in the write grant of bank 1, one of the fovea's base banks. The inverted term only matters when a fill write and a queued read meet on the bank. A base bank holds one row, a slot is refilled only after its row has been released and its queued reads served, and a row is read only after its last write (block specification, Ring banks and slots). So writes and reads never meet on a base bank. A probe on every run saw them meet only on coarse banks (4, 5, 10, 11 and 16). This one is not proved yet (see below).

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

``make mutant-proofs`` runs the three in 200 s (commit f0b02a8, three threads each) and fails unless every task ends PASS. ``make mutant-proofs-bad`` runs the bad copies and fails unless each fails. Yices serves where every sum is 28 bits or narrower.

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

Mutant 104, not proved
----------------------

Mutant 104 differs from the design only in a cycle in which bank 1 has a newly arriving fill write while a read heads its queue. A proof must therefore show that a fill write and a read never meet on bank 1, which ties together the fill unit, the frame sequencer's slot states, the level selector's row readiness and release, and the bank queues. The chain we aimed for is: a fill write to bank 1 needs slot 1 of stream 0 to be filling, a read queued or arriving at bank 1 needs that slot to be valid, so the two never meet, which is the assumption under which the bank equals the mutant's. Two attempts proved six links:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - link
     - statement
     - run
   * - bank
     - assuming no fill write to bank 1 while its ``pending[0]`` is 1, the mutant's bank equals the design's at every port and SRAM pin
     - ``abc pdr``, 37 s, PASS; bad copy FAIL
   * - write side
     - on the clock control, fill unit, frame sequencer and bank 1 together, a write to bank 1 implies that slot 1 of stream 0 is filling
     - k-induction, 11 s, PASS under the stop link
   * - stop
     - after the first reset, outside a running frame or while the clocks are about to stop, the sequencer runs no frame and requests no row
     - k-induction, 29 s, PASS under the walk-end link and the lanes lemma of mutant 9
   * - walk end
     - once every pixel of the frame has gone to a lane, ``walk_done`` has been high for three cycles
     - k-induction, 7 s, PASS under the assumptions of the selector lemma of mutant 9
   * - hold
     - a read queued or arriving at bank 1 implies the slot is valid
     - k-induction, 1 s, PASS under the two open read links
   * - row map
     - the selector's texel row equals the sequencer's row for every ring, level and specified image height
     - k-induction, 1 s, PASS

Open are three links. The first is that a read arriving at bank 1 finds the slot valid, which needs the gate's readiness check carried through the issue stages and the selector's release position never passing a row that a lane still holds. A lemma for that release order ran past 10 minutes under k-induction and 25 minutes under ``abc pdr`` without an answer. The second is that no read is queued at bank 1 at a frame start, which needs every request answered before the frame ends. The third is the cycles before the first reset: from one arbitrary state the mutant can write bank 1 differently at the first core edges, so the proof also needs every word read after the reset to have been written after it, which ties the fill's bursts (exactly ``arlen`` + 1 beats each, the AXI4 rule) to the selector's word addresses. Because the chain does not close, the partial harnesses are not in the repository.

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
     - none found, reads and fill writes never met on a base bank in any run
     - none
     - survives, not proved

========================================= ================== ==================
figure                                    before             after
========================================= ================== ==================
bench runs                                11                 12
mutants caught, all                       26 of 30 (87%)     27 of 30 (90%)
mutants caught, control                   19 of 20 (95%)     19 of 20 (95%)
survivors proved equal to the design      0                  3 (9, 18, 19)
coverage, lines                           99.543%            99.543%
coverage, branches                        98.904%            98.904%
bench time, all runs one after another    5.1 to 5.6 s       7.0 to 8.5 s
========================================= ================== ==================

The mutant scores are sign-off's, which does not count a proof of our own. The bench times were taken back to back on a shared, loaded machine, against the 40 s limit. The ``slow_display`` run takes about 2 s of it.

Open
====

Mutant 104 survives without a proof. The proofs of 9, 18 and 19 hold for ``NUM_LANES`` 3 and for a comparison that starts at the first reset (9, 18) or from a shared power-up state with the reset in the first cycle (19). The proof of 9 allows a reset of 24 core edges and up to two irregular ``div_sync`` cycles in it, and it argues, without a tool, that lemmas stepping on the core clock and on half core cycles share their facts soundly. Its bad copy tests the output stage, not the path through ``active``. The catch of mutant 6 rests on where the output buffer boundaries fall in the workload frame, so a change of the buffer depth, the lane FIFOs or the run length can move the three stalls and needs this run checked again. The run was not repeated on the routed netlist.
