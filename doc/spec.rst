==================================
Starthroat-FSE block specification
==================================

Starthroat-FSE is the foveated scanout engine of one eye of the headset display processor. The GPU renders three nested density rings into DRAM: a full-density fovea, a half-density middle ring and a quarter-density periphery, each with its next-coarser mip level. The engine reads those six images over an AXI4 read port, filters every output pixel from the ring that covers it, and streams the 3680 x 3680 panel at 90 Hz as quads of four RGB10 pixels to the display compressor.

The design is one flat level named ``fse`` with top module ``fse_top``, built in ASAP7 for a 1.35 GHz core clock, with a 1.5 GHz speed grade (section Speed grades). Ports and registers are specified in the interface specification (doc/interface.rst). This document gives the function, the arithmetic that the reference model follows bit for bit, the micro-architecture, the clocks and resets, and the floorplan.

.. contents::
   :local:
   :depth: 1

Operation
=========

A frame begins when ``disp_vsync`` rises. The engine wakes with every clock gate open, loads a committed configuration if one is pending, and fetches the first two rows of each source image that row 0 of the panel uses. The level selector then walks the panel in raster order at one pixel per core cycle. For every pixel it finds the ring and the blend factor, computes texel coordinates on the ring's base level and on its coarse level, and sends texel word requests to the bank slices. The filter lanes collect the words, run two bilinear filters and a level blend, and hand finished quads to the output packer, which streams them in raster order on the quarter-rate clock. After the last quad has been accepted the engine stops its clocks until the next ``disp_vsync`` (vertical blanking).

The panel needs 3680 x 3680 x 90 = 1.219 Gpixel/s. At one pixel per core cycle (1.35 Gpixel/s) a frame takes 10.03 ms of the 11.11 ms frame period, so about 1.08 ms per frame is blanking, plus the vertical back porch.

Parameters
----------

=================  =======================================  =========
name               meaning                                  value
=================  =======================================  =========
``NUM_LANES``      filter lanes, the only sizing parameter  3 (2..4)
run length         pixels handed to one lane in a row        16
fill window W      scheduling decisions a stream may wait    4
write threshold    margin below which fill writes go first   2 output rows
write wait         core cycles a fill write may wait         1
output ring        two-quad words over both output macros   128
=================  =======================================  =========

The lane count sets the size. Synthesis at SS with LVT and SLVT cells gives these cell counts (runs: synthesis_lanes):

===========  ==========  ==============================
lanes        cells       against the planned 82,000
===========  ==========  ==============================
2            67,875      14,125 under
3            93,785      11,785 over
4            120,146     beyond what sign-off fits here
===========  ==========  ==============================

A lane with its issue stage and bank queues costs about 26,100 cells, and the fixed part about 15,600. Three lanes come nearest the plan.

Images and data formats
=======================

Texels and pixels
-----------------

A texel is 32 bits in DRAM and in the ring banks: red in bits 29:20, green in 19:10 and blue in 9:0. Bits 31:30 are ignored on read. A pixel on the stream is the same 30 bits without the top two. A quad is 120 bits, with the leftmost pixel in bits 29:0 and the rightmost in bits 119:90.

Ring images
-----------

Ring ``k`` (0 fovea, 1 middle, 2 periphery) covers a window of the panel with origin (``ox``, ``oy``) in panel pixels. Its base level has a texel pitch of ``2**k`` panel pixels and ``w`` x ``h`` texels (1 to 1,024 each). Its coarse level covers the same window at ``2**(k+1)`` pixels per texel, with ``(w+1) >> 1`` x ``(h+1) >> 1`` texels. We call the level index ``L`` (``k`` for the base level, ``k+1`` for the coarse level) and the six images streams: stream ``2k`` is ring ``k``'s base level and stream ``2k+1`` its coarse level.

Row ``v`` of a base image starts at byte address ``base_addr + v * base_pitch * 4096``, and row ``v`` of a coarse image at ``coarse_addr + v * coarse_pitch * 4096``. Both base addresses are 4 KB aligned and pitches are whole 4 KB pages, so a row never crosses a 4 KB boundary. Texel ``u`` lies at byte offset ``4u`` of its row, so one 128-bit AXI beat (one bank word) holds texels ``4j`` to ``4j+3``, texel ``4j+i`` in bits ``32i+31:32i``.

A typical frame uses a 1,024 x 1,024 fovea window centred on the gaze, a 1,024 x 1,024 middle window (2,048 pixels square) and a 920 x 920 periphery that covers the panel.

Per-pixel arithmetic
====================

The reference model (model/fse_model.py) follows this section exactly. All values are unsigned integers unless a sign is stated.

Ring and blend
--------------

For output pixel (``x``, ``y``) and gaze (``gx``, ``gy``)::

    d2 = (x - gx)**2 + (y - gy)**2                       # 25 bits
    ring = 0 if d2 < fovea_radius_sq else 1 if d2 < middle_radius_sq else 2
    t = 0                                    if d2 <= band_start[ring]
      = min(16, ((d2 - band_start[ring]) * band_scale[ring]) >> 16)   otherwise

``t`` is the fractional level in sixteenths: 0 takes the base level alone and 16 the coarse level alone. Software places the blend band just inside each ring's outer radius. For a band from radius ``r - b`` to ``r`` it writes ``band_start = (r - b)**2`` and ``band_scale = floor(16 * 65536 / (r**2 - (r - b)**2))``. The periphery normally has ``band_start`` above every ``d2`` of the panel, so ``t`` is 0 there.

Texel coordinates
-----------------

On level ``L`` of ring ``k``, with the image's size ``wL`` x ``hL``, the horizontal coordinate in sixteenths of a texel is::

    U = ((2 * (x - ox) + 1) << (3 - L)) - 8             # signed
    U = min(max(U, 0), 16 * (wL - 1))
    u0 = U >> 4;  fu = U & 15;  u1 = min(u0 + 1, wL - 1)

and likewise ``V``, ``v0``, ``fv`` and ``v1`` from ``y``, ``oy`` and ``hL``. This samples the centre of the output pixel, so for the middle ring's base level (``L`` = 1) the pixel at ``x - ox = 5`` lands at ``U = 36``, between texels 2 and 3 with ``fu = 4``. The four texels are ``t00 = (u0, v0)``, ``t10 = (u1, v0)``, ``t01 = (u0, v1)`` and ``t11 = (u1, v1)``. A pixel outside its ring's window takes the clamped edge texels.

Filter
------

Each of the three channels is filtered separately with::

    lerp(a, b, f) = (a * (16 - f) + b * f + 8) >> 4      # f in 0..16

    top  = lerp(t00, t10, fu);  bottom = lerp(t01, t11, fu)
    level_pixel = lerp(top, bottom, fv)
    pixel = lerp(base_pixel, coarse_pixel, t)

Every intermediate result fits in 10 bits, so the filter is exact in fixed point and the RTL must match the model on every bit.

Output order
------------

Quads leave in raster order. Quad ``q`` holds pixels ``4q`` to ``4q+3`` of the frame, counted along rows. The frame width is a multiple of 16 (16 to 3,680) and the height is 1 to 3,680, so every row holds whole quads and whole lane runs. ``pix_sof`` marks quad 0 of a frame and ``pix_eol`` the last quad of every row.

Micro-architecture
==================

.. code-block:: text

        AXI4 R (half)                                   APB (apb clock)
             |                                                 |
         fse_fill --> capture register (core) --+       fse_apb_regs
             ^                                  |              |
             | fetch requests                   v         fse_cfg_cdc
        fse_frame_seq <--- row done, pending -- 18 x fse_bank  |
             |  ready rows                      ^   |          v
             v                                  |   | return   active set
        fse_level_sel -- per-lane requests -----+   v
             |  pixel descriptors            N x fse_lane
             +-------------------------------------> |  quads
                                                 fse_packer --> pixel stream (quarter)

Ring banks and slots
--------------------

Each ring has six 256 x 128 banks. Banks ``6k`` to ``6k+3`` hold base rows, row ``v`` in bank ``6k + (v mod 4)`` at word address ``u >> 2``. Banks ``6k+4`` and ``6k+5`` hold coarse rows, row ``v`` in bank ``6k + 4 + (v mod 2)`` at word address ``128 * ((v >> 1) mod 2) + (u >> 2)``. A stream therefore has four row slots (slot ``v mod 4``), and rows ``v`` and ``v+1`` always lie in different banks.

For output row ``y`` a stream needs rows ``v0(y)`` and ``v1(y)``. The fill targets for the stream are rows ``v0(y)`` to ``v0(y) + 3`` (no further than the last row). A slot is refilled only when both hold:

* the slot's row lies below ``v0`` of the oldest output row that the selector is still requesting (the release row), so no pixel still to be issued needs it, and
* the bank slice holds no queued read of that slot.

A row becomes valid only after its last SRAM write. These rules keep a slot from being refilled while old reads of it wait in a queue, however long ``pix_ready`` stays low.

Fill unit
---------

The fill unit runs on ``clk_half``. It fetches one row per AXI burst (INCR, 16-byte beats, ``arlen`` = words - 1, ``arid`` = stream number, ``arcache`` = 0011, ``arprot`` = 000) and keeps at most one burst outstanding per stream, so up to six. One burst at a time moves from the scheduling decision through the selection, address and AR stages, and the scheduler decides again only once that AR has been accepted, so the counts below change only at decisions. A burst is outstanding from its AR handshake until its last beat. Read data of different IDs may interleave. A beat of an ID with no burst outstanding, one that comes before its AR handshake included, is dropped and sets ``AXI_ERROR``. ``axi_rready`` is high whenever the core domain is out of reset, because every bank write is performed within two core cycles (see below).

The scheduler chooses among streams that have a free slot for their next target row. A stream's margin is the number of output rows from the selector's current row until the stream's first missing row is needed: for first missing row ``m`` and scale ``2**L`` it is ``max(0, ((m - v1(y)) << L) - 1)``. The stream with the smallest margin is served, with ties going to the lower stream number, except that a stream which has been passed over in W = 4 decisions is served first. Among several such streams, the smaller margin and then the lower stream number go first. A stream's count returns to 0 at a decision that serves it or at which it cannot be chosen (no row to fetch, or its burst still outstanding), and otherwise only ``rst_core_n`` clears it, so the counts carry over from one frame to the next. A fovea row is needed every output row and a periphery coarse row every eighth, so this serves the ring nearest underflow first without starving the others.

Every R beat becomes one bank write (bank, word address, 128 data bits and a last flag). The write is launched on ``clk_half`` and captured once by one core register beside the fill unit, which then feeds the bank slices. The capture register is enabled on the core edge that follows each ``clk_half`` edge that the half gate passed, so the crossing is an ordinary single-cycle core path. The error flag of a taken beat is captured in the same cycle, but on the always-on core clock, because the core gate can close right after the last ``clk_half`` edge of a frame.

In vertical blanking the half gate is closed and ``axi_rready`` stays high, so a beat that the fabric presents then completes its handshake at the port while no ``clk_half`` register runs. The always-on register ``idle_beat`` samples the R handshake at each core edge where the closed gate holds back a ``clk_half`` edge, and reports such a beat as ``AXI_ERROR``. Its enable ``half_closed`` is high only in the core cycle before such an edge (assertion ``idle_beat_phase``), and its inputs are launched at the ``clk_half`` edge before, so the constraints give its data input a two-core-cycle multicycle path from ``clk_half``, the same window that every ``clk_half`` register has. This is the block's one multicycle path.

Fill bandwidth: per output row (3,680 core cycles) the engine needs at most one fovea base row (256 beats), half a fovea coarse row, half a middle base row, a quarter middle coarse row, a quarter periphery base row and an eighth periphery coarse row, about 553 beats. The port carries 1,840 beats in that time, so the fill uses 30% of it.

Level selector
--------------

The selector walks the frame one pixel per core cycle. It computes ``d2`` incrementally, picks the ring, the blend factor and the texel coordinates on both levels, and sends each pixel to lane ``(n div 16) mod NUM_LANES`` for raster pixel index ``n``. A lane thus gets runs of four consecutive quads and reuses the words of its own run. The gate takes a lane code at or above ``NUM_LANES`` (code 3 at three lanes, which the walk never produces) as a full lane, so such a pixel waits and nothing is issued to a lane that does not exist.

Every lane has its own issue stage in the selector, fed by a descriptor FIFO so that a lane that waits does not hold up the walk. For each pixel the stage needs up to two words (``u0 >> 2`` and ``u1 >> 2``) from each of four banks: the base rows ``v0`` and ``v1`` and the coarse rows ``v0`` and ``v1``. A lane keeps two words for each of its twelve return ports, one per word parity, tagged with the row and the word address. A word that a slot already holds, with the same row and address, is merged: no request is sent and the lane reuses it. Tags are cleared at frame start, so a word can never be reused from a previous frame or from a row that has since been refilled. A new word may overwrite a slot only when no waiting pixel of that lane still needs the slot's old word. A straddling pixel (``u0`` and ``u1`` in different words) therefore costs one request to each word and later pixels of the run merge against both, so the periphery's pixels between texels 3 and 4 need two reads for the whole run, not one per pixel.

Requests of one lane to the two banks that share a return port (rows ``y`` and ``y+2`` of one ring and level) are never in flight together: the issue stage waits until the port has no outstanding read before it switches bank.

The selector stalls only when a row that a pixel needs is not yet valid (an underflow). Underflow cycles are counted from the first issued pixel of a frame, so the wait for the prefetch at frame start is not counted.

Bank slices
-----------

Each of the 18 slices has one request queue per lane (two entries, which the issue rules can never overflow), the arbiter, the SRAM and a read register. As in the virtual output queueing of input-queued switches ("Switching and error recovery in terabit ATM networks", sections 1.6.1 and 2.1.2), a request waiting for a busy bank blocks nothing queued for other banks. The arbiter serves the oldest queue head first. The fill capture register holds each write for two core cycles, one beat per ``clk_half`` cycle, so the slices need no write buffer. A fill write takes the bank in its first cycle when its stream's margin is below 2 output rows or no read is waiting, and in its second cycle in any case. Reads therefore wait at most one cycle for a write, and a write never waits longer than the capture register holds it.

The grant drives the SRAM's ``ce_in``, ``we_in`` and ``addr_in`` in the same cycle. The read word is registered at the bank and then crosses the return crossbar to the lane's return port, where it is written into the slot selected by its word parity. With no contention a request returns 4 core cycles after the selector issues it (request register, queue and grant, SRAM, bank read register, lane slot), inside the 5-cycle limit. The crossbar is one stage and is not pipelined further. Two slices may return to one lane in the same cycle. They always land on different ports.

Filter lanes
------------

A lane takes the pixel at the head of its descriptor FIFO once every word it needs has arrived, selects the eight texels, and runs the base and coarse bilinear filters and the level blend. Each lerp takes two pipeline stages because one lerp at the slow corner takes about 0.75 ns. The lane builds quads from four finished pixels and keeps up to four quads (one run) in its output FIFO.

Output packer
-------------

The packer takes quads from the lanes in run order (lane ``r mod NUM_LANES`` for run ``r``), so the output stays in raster order however the lanes are delayed. In the two core cycles before each ``clk_quarter`` edge it can take one quad each into a two-entry quad register, which is held through that edge, so the core-to-quarter crossing is an ordinary single-cycle path from the last load.

The quarter side pairs the quads into 256-bit words of two 123-bit entries (quad, ``sof``, ``eol`` and last flag) and writes at most one word per edge into a ring of 128 words over both 64 x 256 macros. Word ``w`` lies at address ``w[6:1]`` of macro ``w[0]``, so consecutive words alternate between the macros. An even quad waits in a register for its partner. A frame has an even number of quads, since its width is a multiple of 16, so its last quad always completes a word. The reader streams each word as soon as it has been written, once the frame has 64 quads buffered or its last quad written. Streaming therefore starts 64 quads (256 core cycles) after the first quad is ready.

From then on 60 of the 64 buffered quads are slack. The other four are on their way to the port, because a quad is streamed only once its word is complete, written to the ring and read into the output FIFO, and that takes at least four ``clk_quarter`` edges from the quad register. The writer can take two quads per ``clk_quarter`` cycle and the stream sends one, so a lane that falls behind is caught up afterwards, and the stream has no gap while ``pix_ready`` is high unless the engine falls 60 quads (240 core cycles) behind. The selector itself never runs faster than one pixel per core cycle, so the cycles in which it stalls (an underflow, or lanes that back up into it) are not made up within the frame: in a frame whose stalls add up to more than 60 quads (240 core cycles) the stream has gaps, about one ``clk_quarter`` cycle for each further quad. The exact threshold moves by a few core cycles with the phase of the stalls against ``clk_quarter``. Each macro does one access per edge. When the writer and the reader want the same macro, the writer goes first and the reader waits one edge. A four-quad output FIFO, whose head is the port register, covers that wait and ``pix_ready`` going low, and a word is read only when the FIFO can take both its quads at the next edge, counting the quad that the port passes at that edge, because the macro's read data is valid for one quarter cycle only. That puts ``pix_ready`` on the path to the macros' enables, well inside its budget of half a ``clk_quarter`` period. The ring holds 256 quads, and the core side takes quads only while a word of it is free.

Clocks
======

=============== ========================= ========= =========== ===========================================================
clock           source                    frequency period      contents
=============== ========================= ========= =========== ===========================================================
``clk_core``    port ``clk_core``         1.35 GHz  740.74 ps   always-on control, selector, banks, lanes, packer core side
``clk_half``    root gate, every 2nd edge 675 MHz   1,481.48 ps fill unit, AXI4 port
``clk_quarter`` root gate, every 4th edge 337.5 MHz 2,962.96 ps output macros, packer quarter side, pixel stream
``clk_apb``     port ``clk_apb``          100 MHz   10 ns       APB registers
``clk_scan``    both clock ports, shift   100 MHz   10 ns       every register, shift only
=============== ========================= ========= =========== ===========================================================

A 2-bit phase counter on the ungated core clock drives three root clock gates that stand side by side: the core datapath gate, the half gate, which passes every second core edge, and the quarter gate, which passes every fourth. Every divided edge is a core rising edge delayed by the same gate, so the divided clocks are edge-aligned with core. Each divided pulse is one core high phase wide, which is what the generated clocks ``-edges {1 2 5}`` and ``-edges {1 2 9}`` describe.

Divider phase
-------------

The fabric and the display neighbour divide the same PLL output, so our phase must equal theirs. The chip clock controller drives ``div_sync`` high for one core cycle in every four. ``div_sync`` is sampled on the rising edge of ``clk_core``, and the edge at which it is sampled high is the edge at which the neighbours' half and quarter clocks rise (quarter phase 0)::

    core edge       e-1    e     e+1    e+2    e+3    e+4
    div_sync        ___/‾‾‾‾‾‾\_______________________/‾‾‾
    sampled high           ^                            ^
    clk_half               ‾‾‾          ‾‾‾                    (pulses at e, e+2, e+4)
    clk_quarter            ‾‾‾                          ‾‾‾    (pulses at e, e+4)

The counter loads from ``div_sync`` and is never reset by ``rst_core_n``. It locks at the first pulse. A pulse at any other phase, or a missing pulse at phase 0, sets the sticky ``PHASE_MISMATCH`` flag, and the counter then follows the new pulse. Until it does, our divided clocks are out of the neighbours' phase, so a transfer that the fabric or the display makes at their own edges in that time is not defined, and software recovers with ``rst_core_n``. Reset release waits for lock.

Stopping and starting
---------------------

In vertical blanking the three root gates are closed and only the always-on core runs: the phase counter, the reset and ``disp_vsync`` synchronizers, the wake logic and the core side of the configuration crossing. The frame ends once its last quad has been accepted, ``pix_valid`` has been clocked low by a ``clk_quarter`` edge and the fill unit has nothing in flight: no decision whose AR is still waiting for ``axi_arready``, no burst outstanding and no bank write pending (assertion ``ports_idle_when_closed``). Its status is reported then (interface specification, Frames), and the gates close. They open again on the next synchronized ``disp_vsync``. Because the phase counter never stops, the first edge through a reopened gate is in the same phase as before the stop. The half and quarter gates also run whenever their domain is in reset, so that synchronous resets take effect.

Start latency
-------------

From the rising edge of ``disp_vsync`` to the first ``pix_valid`` the engine needs at most 3.7 us plus twice the DRAM read latency. That is 10 core cycles to synchronize and wake, at most 2,304 beats of prefetch (two rows of each of six streams, 3.41 us at one beat per half cycle, where each stream's second row waits for its first), about 40 cycles of pipeline and 256 cycles until the first 64 quads are buffered, 3.64 us in all. The prefetch is largest when every image is 1,024 texels wide, with 3 x 2 x 256 beats of base rows and 3 x 2 x 128 beats of coarse rows. The typical frame (section Ring images) needs 2,226 beats, because its periphery rows are 920 and 460 texels wide. The display's vertical back porch must cover the whole start latency.

Resets
======

``rst_core_n`` resets the core, half and quarter domains, and ``rst_apb_n`` the APB domain. Both are active low and asynchronous at the pin, and each goes through a reset synchronizer (asynchronous assertion, synchronous release, bypassed by ``scan_mode``). Every other control register has a synchronous reset, because the kit's scan flops have no asynchronous reset. Data registers that are read only under a valid flag or a synchronized request (word slots, queue entries, the held configuration set, the APB read data) have no reset. The divided clocks run while their domain is in reset.

Each reset must be held low for at least 80 ns (8 ``clk_apb`` cycles, which is 108 ``clk_core`` cycles) with both clocks and ``div_sync`` running. That covers the 2-stage synchronizer of each domain and of the other domain's view of the commit handshake, 4 quarter edges, and one edge of every pipeline register.

While ``rst_core_n`` is low, ``axi_arvalid``, ``axi_rready`` and ``pix_valid`` are forced low at once, without waiting for a clock edge, and the engine accepts no transfer. The core domain leaves reset on a quarter-aligned core edge once the phase counter is locked, with the core, half and quarter domains together. The effects of each reset alone are listed in the interface specification.

Configuration crossing
======================

Software writes the shadow registers over APB and then sets ``COMMIT``. The commit copies the shadow set into a held set on the APB side and raises a request, which the always-on core synchronizes. At the next frame start the core loads its active set from the held set, which is stable while the request is up, and acknowledges. The shadow set stays writable the whole time. A commit made while one is pending is queued: it copies the shadow set into the held set only after the acknowledge of the first has returned, and is taken at the frame start after that. A commit made in blanking is therefore taken at the next frame start, because the core side runs on the always-on clock. Status (frame count, underflow count, error flags) returns by the same kind of handshake.

Floorplan
=========

The floorplan is written as scripts in flow/ and the numbers here are derived there from the synthesized netlist. The core is sized from the expected routed cell area: synthesized cell area, plus 0.07 um2 per flop for the scan swap, plus 8 to 24% for the clock tree and repair, plus 28,390 um2 of macros (18 x 16.72 x 84.0 um and 2 x 33.25 x 46.8 um), divided by the 62% utilization, at a width-to-height ratio of 1.5:1.

Data flows from north to south. The upper bank row is flush with the north edge and holds ten ring banks as five facing pairs (left bank mirrored with its pins east, right bank unrotated with its pins west), with a channel in each pair for the two bank slices. The fill unit, its capture register and the AXI pins sit in the row's spare width. The lower bank row is flush with the south edge and holds eight banks as two facing pairs at each side, flipped so that their pins face the centre band. The two output macros stand on the south edge in the middle, with the packer above them and the pixel pins below. The lanes, the level selector and the frame sequencer fill the centre band, and the APB registers, configuration crossing and clock control sit at its west end, next to the clock, reset and APB pins. Macros are never rotated, because their M4 pins must leave horizontally.

Clock tree and power
====================

The clock enters on the west edge at the height of the centre band. A shared trunk takes it to the die centre, where the three root gates stand side by side, and each gate drives its own tree, balanced to one insertion target. Targets: core insertion at most 380 ps, half and quarter at most 450 ps, skew at most 60 ps within each domain and between launch and capture flops of every core-half and core-quarter path. The 5% derate on the unshared parts of the trees costs about 30 ps on each crossing, which is why each crossing is captured by one register each way. The SRAM clock pins hang on the register tree.

Signals route on M1 to M7, and the power grid may use M8 and M9, crossing the macros' M4 supply stripes with straps. Static IR drop must stay within 2% per rail with 4.0 mW per ring bank and 3.0 mW per output macro. Cells are LVT by default and SLVT on critical paths only, at most 28% of cells. Standard-cell power in vertical blanking must be at most 15% of full-load power, both measured on the routed netlist with the workload's activity.

Speed grades
============

The block has two speed grades built from the same RTL, function and testbench. Release 1.3 runs ``clk_core`` at 1.35 GHz for a 3680 x 3680 panel at 90 Hz. Release 2.3 runs it at 1.5 GHz for the same panel at 100 Hz, and also has the APB error interrupt (section The APB error interrupt) and spare cells (section Spare cells). Half and quarter scale with core, because the fabric and the display neighbour divide the same faster PLL output.

At one pixel per core cycle a frame of 13.54 Mpixel takes 13.54 M core cycles, and a frame period is 15.0 M core cycles at both grades (1.35 GHz / 90 Hz and 1.5 GHz / 100 Hz). The frame therefore takes 90.3% of the frame time at either grade, and the clocks are stopped for the rest: 1.08 ms of 11.11 ms at 90 Hz, 0.97 ms of 10 ms at 100 Hz. Every budget counted in core cycles (fill bandwidth, the 5-cycle return, the output buffer) is the same at both grades.

=============== ============ ============ ================
clock           1.35 GHz     1.5 GHz      setup uncertainty
=============== ============ ============ ================
``clk_core``    740.74 ps    666.67 ps    3% of the period
``clk_half``    1,481.48 ps  1,333.33 ps  3% of the period
``clk_quarter`` 2,962.96 ps  2,666.67 ps  3% of the period
=============== ============ ============ ================

The setup uncertainties are therefore 22.2, 44.4 and 88.9 ps at 1.35 GHz and 20.0, 40.0 and 80.0 ps at 1.5 GHz. Hold uncertainty stays 8 ps. Crossings and asynchronous inputs are bounded to one core period, 740 ps and 666 ps. The port budgets stay in absolute terms, since the neighbours keep theirs: the AXI4 port leaves 743 ps of a ``clk_half`` period inside the block at 1.5 GHz (891 ps at 1.35 GHz), and ``div_sync`` leaves 367 ps of a core period (441 ps).

Both grades keep the die, core and pin positions of release 1.2, so that either drops into the chip floorplan with the same LEF abstract. The floorplan takes that die instead of sizing one from the synthesized area, and fails before placement if the expected routed cell area exceeds 62% of the core less the macros, which is 20,172 um2. The estimate adds the scan swap (0.07 um2 a flop) and 13% of growth to the synthesized cells. The routed layouts grew by 10.3 to 11.3% over the scan netlist (releases 1.1 and 2.0, and the release 1.2 RTL laid out again on this die), so 13% keeps two points above the largest. The SRAMs are accessed more often per second, so their power budgets for IR drop scale with the clock: 4.45 mW per ring bank and 3.34 mW per output macro (4.0 and 3.0 mW times 1.5 / 1.35). At 1.5 GHz the prefetch at frame start takes at most 3.07 us (2.97 us in the typical frame), and the sum of section Start latency comes to 3.28 us, so the start latency is at most 3.3 us plus twice the DRAM read latency.

Scan
====

Every register except the asynchronous flops of the reset synchronizers is a scan flop. There are 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``), stitched by location after global placement, balanced to within one flop, ordered within each clock tree, with a lockup latch wherever a chain crosses trees. No chain ends on a synchronizer's first stage. ``scan_mode`` forces every root gate open and bypasses the reset synchronizers, and ``scan_en`` selects the shift path.

Spare cells
===========

The 1.5 GHz grade carries islands of unused standard cells, tied off, so that a logic fix found after the base layers are made can be built by changing metal and vias only. The islands are added to the grade's routed database by a scripted stage (flow/spare.tcl). Every cell of that database keeps its place, and every net keeps its wires, so its timing, clock trees and power carry over and only the spares are new. The 1.35 GHz grade has no spare cells.

An island holds the cells that a fix of a few gates and a flop or two in this design needs:

=================== ========== ========================================
cell                per island used for
=================== ========== ========================================
``INVx1``           2          polarity
``BUFx2``           1          drive, hold delay
``NAND2xp5``        2          enables, qualifying a signal
``NOR2xp33``        2          enables, qualifying a signal
``AOI22xp5``        1          a two-way select, gating a term
``OAI22xp5``        1          a two-way select, gating a term
``XOR2xp5``         1          a compare bit, an inverted condition
``SDFHx1``          2          a status bit, one stage of delay
``TIELOx1``         1          the island's low tie
``TIEHIx1``         1          the island's high tie
=================== ========== ========================================

All are LVT (``_ASAP7_75t_L``). The flow reads only the LVT and SLVT libraries and keeps RVT out, so an RVT spare would have no timing, simulation or equivalence model. The flops are scan flops because every functional register of the design is on a chain. An island is 5.62 um of row and 1.52 um2.

Every logic cell must have a spare of each kind within 30 um, Manhattan, centre to centre. The stage bins the logic of the routed database in 2.7 um squares and places islands by a greedy cover: each island goes to the middle of the bin that brings the most logic area within reach, until every bin is covered. The reach from a bin's middle to the island's centre is 24 um, which leaves 2.7 um for a cell anywhere in its bin and 3.3 um for the spread of the island's cells. Where a bin is at least 60% full of cells, the reach is 18 um, so that dense logic gets more islands. That is where a fix is most likely, and where one island may not hold enough gates. On the release 2.3 database the cover gives 120 islands, 1,440 spares and 240 ties, 1,680 cells and 182 um2. The routed standard cells come to 20,046 um2, within the 20,170 um2 that 62% of the core leaves beside the macros, and the worst reach found by the spare check is 25.9 um (an OAI22). The stage stops if the cover gives another count than the one in flow/spare_settings.tcl, which the goals of the sign-off configuration also hold.

The cells of an island go on the free sites nearest its centre, one by one, widest first, at most 20 um from it, and the spare check judges the reach of each cell where it stands. A site is free if only fill or decaps stand on it and no wire or via of the base crosses it on M1, V1 or M2, with one M2 pitch (36 nm) to spare for the 31 nm end-of-line keep-out of M2. The scan flop has M2 in its own pins and obstructions, and a gate's pins need a clear M2 track above them to be reached. Every input of a spare is tied to a tie cell of its own island, never to a rail: the flops' clock, data, scan enable and scan input and the inputs of the inverters, buffer, NOR2, AOI22 and XOR2 to the low tie, and those of the NAND2 and OAI22 to the high tie. Outputs are left open. The clock pins of the spare flops are therefore held low, and no clock tree drives them.

A later fix that uses a spare flop connects its clock pin to a leaf net of the right clock domain in metal, and measures the clock figures again. One 30 um leaf connection adds about 2 ps of skew, against the margin of the core trees to their 60 ps limit (hand-off figures, Clocks). The flop goes into the nearest scan chain in metal: the fix cuts the link between two neighbouring flops of one chain and routes the first one's output to the spare's scan input and the spare's output to the second one's scan input. The chain is then one flop longer, and since ``SDFHx1`` has only an inverted output it also changes the chain's polarity, which the scan patterns must follow. Scan enable comes from the chain's own enable net. Sign-off of such a fix keeps the base layers, ports, pins, pin order and outline, with no exceptions, because a metal-only change moves and replaces no cell.

The APB error interrupt
=======================

At the 1.5 GHz grade ``IRQ_STATUS`` and ``IRQ_ENABLE`` have bit 6, ``APB_ERROR`` (interface specification, APB error interrupt). The bit is set at the edge at which an access completes with ``apb_pslverr`` high, and a set wins over a clear of the same edge, as for the core events. It is part of the RTL of the grade (eco/apb_error.patch on the grade's copy) and is synthesized and laid out with the rest. The 1.35 GHz grade has bits 5:0 only.
