================
Mutant survivors
================

The sign-off mutants check left five survivors on the three-lane design: 6, 9, 18 and 19 in the full draw and 104 among the control mutants. One of them breaks a real case that no run reached, and it now has a bench run. The other four change nothing at any output in any sequence that the specification allows, so no bench run can catch them. We show that below and leave their proofs open.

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

Mutant 9 holds the packer's ``active`` at 1 between frames. ``active`` only lets the packer pop a quad that a lane offers. A lane makes quads only from pixels of the running frame, and the packer and the selector count the same quads from ``FRAME_SIZE``. A frame starts only after the last one's final quad has left, or after a core reset that empties the lanes. So no lane offers a quad while the unmutated ``active`` is 0. A proof would be an induction on ``fse_top`` that no lane has a quad or a pixel in flight while ``active`` is 0, with ``FRAME_SIZE`` held to its specified range.

Mutant 19 turns the clear of ``stage_x[5]`` into a write of address 7, which ``stage_x [1:5]`` does not have, so the register keeps its old value across a reset or a frame start. ``stage_x[5]`` feeds only the horizontal coordinate units, whose results are used only for a valid pixel at the gate. A valid pixel reaches stage 5 only through an enabled shift from stage 4, which loads ``stage_x[5]`` with its own x. The stale value therefore sits only in empty stages. A proof would be a miter of ``fse_level_sel`` with the helper invariant that ``stage_valid[5]`` implies equal ``stage_x[5]`` in both copies.

Mutant 18 holds the first stage of the fill port's reset synchronizer at 1, so ``port_enable`` rises one ``clk_half`` edge early. ``axi_rready`` and ``axi_arvalid`` also need registers that the core domain's synchronous reset clears, and that reset ends at least three core cycles after ``rst_core_n`` rises, never before the port synchronizer's normal release. The early release lets nothing through. We drove ``rst_core_n`` low in mid-frame for 0.3, 0.8, 1.5, 2.3, 3.0 and 80 ns. Only the 0.3 ns pulse, shorter than one core cycle, gave a difference (``axi_rready`` high for one ``clk_half`` cycle while the core was still in reset). The specification requires 80 ns. A proof would be an equivalence check of ``fse_top`` under the assumption that every low pulse of ``rst_core_n`` lasts the specified 80 ns.

Mutant 104 inverts ``urgent`` in the write grant of bank 1, one of the fovea's base banks. The inverted term only matters when a fill write and a queued read meet on the bank. A base bank holds one row, a slot is refilled only after its row has been released and its queued reads served, and a row is read only after its last write (block specification, Ring banks and slots). So writes and reads never meet on a base bank. A probe on every run saw them meet only on coarse banks (4, 5, 10, 11 and 16). A proof would show on ``fse_top`` that no base bank has a fill write and a queued read in the same cycle.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 40

   * - mutant
     - case it breaks
     - run and check
     - failure line with the mutant on
   * - 6
     - lane 0 pixel held by a full output buffer while a later pixel needs a new word in the same slot, in a blended fovea pixel
     - ``slow_display``, the slow-display frame against the recorded frame
     - ``frame 1 quad 1356: got ... 5e66832de8, expected ... 5e64f331e2``
   * - 9
     - none, no lane offers a quad between frames
     - none
     - none, all runs pass with equal port traces
   * - 18
     - only a ``rst_core_n`` pulse under one core cycle
     - none, below the specified 80 ns
     - none, all runs pass with equal port traces
   * - 19
     - none, the stale ``stage_x[5]`` stays in empty stages
     - none
     - none, all runs pass with equal port traces
   * - 104
     - none, reads and fill writes never meet on a base bank
     - none
     - none, all runs pass with equal port traces

========================================= ================== ==================
figure                                    before             after
========================================= ================== ==================
bench runs                                11                 12
mutants caught, all                       26 of 30 (87%)     27 of 30 (90%)
mutants caught, control                   19 of 20 (95%)     19 of 20 (95%)
coverage, lines                           99.543%            99.543%
coverage, branches                        98.904%            98.904%
bench time, all runs one after another    5.1 to 5.6 s       7.0 to 8.5 s
========================================= ================== ==================

The bench times were taken back to back on a shared, loaded machine, against the 40 s limit. The ``slow_display`` run takes about 2 s of it.

Open
====

The four remaining survivors are argued above and not proved. The catch of mutant 6 rests on where the output buffer boundaries fall in the workload frame, so a change of the buffer depth, the lane FIFOs or the run length can move the three stalls and needs this run checked again. The run was not repeated on the routed netlist.

Proofs
======

No survivor is proved yet. We started with mutant 19, the smallest, and ran out of time before 104 and 9.

The miter instantiates ``fse_level_sel`` twice with ``NUM_LANES`` 3, once from ``rtl/`` and once from a patched copy in the build folder that is renamed ``fse_level_sel_mutant``. The patch leaves ``stage_x[5]`` out of the reset clear, which is what a write to the missing address 7 does. Both copies share every input. Reset is assumed in the first cycle and every output is asserted equal in every later cycle, with nothing assumed about internal state. The units are read with ``read_slang --ignore-assertions`` because the frontend rejects their concurrent assertions, and the miter is read afterwards with its own immediate assertions. We ran it under SymbiYosys with two threads at most.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - run
     - time
     - result
   * - ``abc pdr``, prove mode
     - 16 min, stopped
     - no answer, last line ``14 : ... 4825 7853 4140 290 217 1255 361 3125`` (frame 14, three outputs timed out)
   * - ``yosys-abc`` on the same AIGER, ``fold; strash; scorr; pdr``
     - 10 min, stopped
     - no answer, still in frame 13
   * - ``smtbmc z3``, BMC to depth 24, bad copy
     - 15 min, stopped
     - no answer, 7 minutes a step from step 5 on
   * - ``abc bmc3``, BMC to depth 24, bad copy that inverts bit 0 of ``walk_sample``
     - 30 s
     - ``Output 7 of miter "model/design_aiger" was asserted in frame 4``, engine returned FAIL

The bad copy reaches ``release_y`` four cycles after reset and the miter catches it, so the assertions are live. SymbiYosys then stopped with an internal error while it turned the witness into a trace, so that run ends as ERROR and not as a clean FAIL.

None of these is a proof. The difficulty is that the two copies are not equal register by register. The stale ``stage_x[5]`` flows on every enabled cycle into the registers of the four coordinate units, so their stages 6 to 8 differ too whenever those stages hold no pixel. The invariant that closes the induction is conditional (``stage_valid[5]`` implies equal ``stage_x[5]``, and each valid coordinate stage implies equal coordinates). Signal correspondence only finds plain equalities, and PDR has to learn the conditional ones across two copies of the 21 x 16 bit blend multiplier, which it did not do in 16 minutes. The next attempt should state these invariants as proved assertions on the flattened miter and use k-induction with a bit-level engine, or cut the blend datapath out of the miter after showing separately that both copies feed it the same inputs.
