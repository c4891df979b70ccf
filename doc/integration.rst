=================
Integration notes
=================

Starthroat-FSE (``fse``, top module ``fse_top``) is a hard block that sits between the fabric and the display compressor of one eye. It takes one clock from the chip PLL and divides it on the block into the half-rate clock of its AXI4 read port and the quarter-rate clock of its pixel stream. In vertical blanking it stops all three of its trees itself. The chip supplies the clocks, a divider phase, two resets, a frame sync, one supply and the scan controls. These notes give what the chip must provide and what it may assume. Ports and registers are specified in the interface specification (doc/interface.rst), and the function, clocking and start latency in the block specification (doc/spec.rst). The block comes in two speed grades, release 1.2 with ``clk_core`` at 1.35 GHz and release 2.0 at 1.5 GHz. These notes describe release 1.2, and the section Release 2.0 gives what differs at 1.5 GHz.

Clocks and divider phase
========================

``clk_core`` (1.35 GHz from the chip PLL) is the only functional clock root. Three root clock gates near the die centre pass every core edge, every second and every fourth, so ``clk_half`` (675 MHz) and ``clk_quarter`` (337.5 MHz) are core edges delayed by the same gate cell. The fabric's AXI port and the display compressor divide the same PLL output with their own dividers, and the chip clock controller keeps every divider in one phase with ``div_sync``.

``div_sync`` is high for one core cycle in every four. It is launched on ``clk_core`` and sampled by the block on the rising edge. The edge that samples it high is quarter phase 0, at which the neighbours' half and quarter clocks rise, so ``clk_half`` rises at phases 0 and 2 and ``clk_quarter`` at phase 0 (block specification, Divider phase). The pulse must reach the pin at most 300 ps after the core edge at the block's registers (their mean arrival), and not before that edge. The controller gives the same pulse to the neighbours' dividers.

The block's phase counter loads from ``div_sync``, is never reset, and locks at the first pulse. A pulse in another phase, or a missing pulse, sets ``PHASE_MISMATCH`` and the block follows the new phase. The chip may move the phase only while ``rst_core_n`` is low or in vertical blanking (``STATUS.FRAME_BUSY`` = 0). A move inside a frame would shorten a half or quarter cycle under running transfers.

``clk_core`` and ``div_sync`` run without a break. The block stops its own trees in blanking, and because the phase counter keeps counting, the first divided edge after a restart is in the same phase as before the stop. ``clk_apb`` (100 MHz) is asynchronous to all of these.

The port budgets below count from the mean arrival of the port's clock at the block's registers, because the neighbours' divided clocks land with ours. The chip must therefore bring the neighbours' clocks to that same arrival. The block's own insertion limits are 380 ps for the core tree and 450 ps for the divided trees (specification figures), and the timing views give the arrival of the final layout.

Resets
======

Both resets are active low and asynchronous at the pin. The fabric's ARESETn for this port must be ``rst_core_n`` and the APB bridge's PRESETn must be ``rst_apb_n``, so that neither side of a port is ever in reset alone. Each reset must be held low for at least 80 ns (block specification, Resets) with ``clk_core``, ``clk_apb`` and ``div_sync`` running. The synchronous resets and the handshakes between the two clock domains clear only on clock edges, which is why the clocks must run.

A power-up goes as follows:

#. Both resets are low from power-up. The asserted ``rst_core_n`` forces ``axi_arvalid``, ``axi_rready`` and ``pix_valid`` low before any clock runs.
#. ``clk_core``, ``clk_apb`` and the ``div_sync`` pulses start, and both resets stay low for at least 80 ns after that.
#. The resets are released in either order. The core, half and quarter domains leave reset together on a quarter-phase-0 edge, within 8 core cycles of ``rst_core_n`` rising once the phase counter is locked. Without ``div_sync`` pulses they stay in reset. APB accesses complete from the third ``clk_apb`` edge after ``rst_apb_n`` rises, with wait states before it.
#. Software reads ``STATUS`` until ``PHASE_LOCKED`` is 1 and ``CORE_RESET`` is 0, writes the configuration and commits it. The next rising edge of ``disp_vsync`` starts the first frame.

After a core reset the active configuration is cleared, and frames run again only once a commit has been taken. What each reset does alone, and what happens to transfers in flight, is in the interface specification. The bench's ``reset_core``, ``resets`` and ``phase`` runs apply each reset at its 80 ns minimum, alone, together and in mid-traffic, release the core in each of the four phases of ``div_sync``, and stop into blanking and restart. In every run the bench checks that the AXI and pixel ports change only at the edges of a model of the neighbours' dividers.

Port budgets
============

Each port is timed against the clock that its neighbour uses at the boundary. The budget is the part of the period that the outside takes, counted from the mean arrival of that clock at the block's registers. Every minimum delay is 0 ps, so the block holds its outputs until that arrival and an input may change from that arrival on. Every input is assumed to be driven by ``BUFx4_ASAP7_75t_R`` and every output to drive 10 fF, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 12 24 18 16 12 8 6

   * - group
     - ports
     - clock at the boundary
     - func, in / out
     - shift, in / out
     - edge
     - layer
   * - clocks
     - ``clk_core``, ``clk_apb``
     - roots, 1.35 GHz and 100 MHz
     - none
     - both carry ``clk_scan``
     - west
     - M4
   * - resets
     - ``rst_core_n``, ``rst_apb_n``
     - asynchronous
     - at most 740 ps to the first register, no hold
     - held at 1
     - west
     - M4
   * - divider phase
     - ``div_sync``
     - ``clk_core``
     - 300 ps / none
     - 3.0 ns / none
     - west
     - M4
   * - test control
     - ``scan_mode``, ``scan_en``
     - static
     - held at 0
     - held at 1
     - west
     - M4
   * - scan data
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_core``, idle in func
     - 150 ps / 150 ps
     - 3.0 ns / 3.0 ns
     - east
     - M4
   * - APB4
     - ``apb_*``, ``irq``
     - ``clk_apb``
     - 5.0 ns / 5.0 ns
     - 3.0 ns / 3.0 ns
     - west
     - M4
   * - AXI4 read
     - ``axi_ar*``, ``axi_r*``
     - ``clk_half``, rising at quarter phases 0 and 2
     - 590 ps / 590 ps
     - 3.0 ns / 3.0 ns
     - north
     - M5
   * - pixel stream
     - ``pix_*``
     - ``clk_quarter``, rising at quarter phase 0
     - 1,330 ps / 1,330 ps
     - 3.0 ns / 3.0 ns
     - south
     - M5
   * - frame sync
     - ``disp_vsync``
     - asynchronous
     - at most 740 ps to the first register, no hold
     - 3.0 ns / none
     - south
     - M5

The budgets are those of the constraints (constraints/fse_func.sdc and constraints/fse_shift.sdc) and of the specification's limits. In shift every timed port takes 3.0 ns against ``clk_scan``. Pins on the west and east edges are on M4 and pins on the north and south edges on M5. The west and east groups stand at the height of the centre band, the AXI pins above the fill unit, and the pixel stream and frame sync below the output macros. The LEF gives their exact positions.

Frames and DRAM images
======================

A frame starts on a rising edge of ``disp_vsync``, whose pulse widths the interface specification gives. The first quad follows within 3.7 us plus twice the DRAM read latency (block specification, Start latency), and the display's vertical back porch must cover that time. At one pixel per core cycle a 3680 x 3680 frame takes 10.03 ms of the 11.11 ms period at 90 Hz. A display that accepts quads more slowly makes the frame longer, and a ``disp_vsync`` that arrives before the frame has ended is ignored and sets ``FRAME_OVERRUN``.

The fabric must take up to six read bursts at a time, one for each ``arid`` from 0 to 5, and may interleave their data. ``axi_rready`` is high whenever the block is out of reset, blanking included. Each ring's base and coarse images must start on a 4 KB boundary with row pitches in whole 4 KB pages, so that no burst crosses a page.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, and takes it on M9. The grid runs from the M1 and M2 rails through straps on M5, M6 and M7 to straps on M8 and M9 at a 5.4 um pitch, and M8 and M9 carry no signals. Straps on M5 cross the macros' M4 supply stripes.

The supply bumps follow one rule for each rail. A bump has a 16 um pad and stands on a crossing of its own rail's M8 and M9 straps, on a square array of 48.6 um (nine strap pitches). The ``VSS`` array is offset from the ``VDD`` array by half a pitch in both directions, so the nearest bump of the other rail is 34.4 um away. Each bump feeds the M9 straps under its pad at the nine crossings there. The lines of bumps are centred on the die, which at 345.49 x 230.31 um holds 7 x 5 ``VDD`` and 7 x 4 ``VSS`` bumps, the first ``VDD`` bump at (15.48, 15.48) um. scripts/power_bumps.py writes them from the placed grid into the sign-off configuration (``make bumps``), and CI fails when that list no longer matches the outline.

Static IR drop inside the block is limited to 2% of the supply on each rail, from the bumps to every cell and macro pin. The analysis takes 4.0 mW for each 256 x 128 ring bank and 3.0 mW for each 64 x 256 output macro (specification figures). The chip's own drop up to the bumps adds to the block's, so the chip must fit its share into what its total allowance leaves after these 2%.

Scan
====

In shift the chip's test controller drives ``clk_scan`` (100 MHz) into both ``clk_core`` and ``clk_apb`` from one source, with matched arrival at the two pins, because the shift constraints define one clock on both. It holds ``scan_mode``, ``scan_en`` and both resets at 1. ``scan_mode`` forces the three root gates open and bypasses the reset synchronizers, so every tree carries ``clk_scan`` and the reset pins act directly. Only shift is timed. No capture mode is constrained, and in function mode ``scan_mode`` and ``scan_en`` are held at 0.

There are 16 chains, chain ``i`` from ``scan_in[i]`` to ``scan_out[i]``, and all of them shift on ``clk_scan``. Every flop except the asynchronous stages of the reset synchronizers is on a chain. The flops are ordered by clock tree (gated core, always-on core, half, quarter, and last APB, which comes from the ``clk_apb`` pin), in a serpentine by location within each tree. This sequence is cut into 16 chains whose lengths differ by at most one flop. On the final layout the chains hold 1,733 or 1,734 flops each, 27,735 in all, and two of them hold two lockup latches each. Wherever a chain passes from one tree to the next it goes through a lockup latch (``DLLx1_ASAP7_75t_L``, open while the launching clock is low), so only the chains that hold a change of tree have one. A synchronizer's second stage always follows its first, and no chain ends on a first stage. ``scan_en`` has its own buffer tree.

Constraints and views
=====================

The block is timed with one SDC a mode, ``func`` and ``shift``. The func SDC defines ``clk_half`` and ``clk_quarter`` as clocks generated on the root gates' outputs (``-edges {1 2 5}`` and ``-edges {1 2 9}`` of ``clk_core``), and the shift SDC defines only ``clk_scan`` on both clock pins. Both hold the test controls by case analysis and set the budgets above. The standalone SDCs are the same constraints written out by the timer, so a chip timer reads them without the project's scripts (see Hand-off views for the port delays). In flat chip timing they give the clocks inside the block.

The views are meant to be used as follows. The LEF serves chip floorplanning and routing with its outline, pins, supply pins and obstructions. The Liberty views time the functional mode of the block as an abstract, with setup at SS and hold at FF. Shift is timed on the netlist. The netlist with its SPEF serves flat chip timing, gate-level simulation and chip LVS, and the GDS is merged into the chip's layout. The DEF carries the placement and the power grid for chip-level power and IR analysis, and the database is kept so that the block's layout can be reopened for an ECO. The SRAM macros have typical-only Liberty, so their paths carry a 10% derate and figures that rest on them are estimates.

Hand-off views
==============

``make handoff`` writes the views of the block into build/handoff/ from the final routed database (at 1.5 GHz into build/g1500/handoff/ from the database with spares, section The 1.5 GHz grade), and ``make handoff-check`` reads each of them back with the tool that would consume it. Every view is written from one copy of the database (``fse.odb``), so all of them describe the same layout.

======================== ==================================================================== ==============================================================
file                     contains                                                             leaves out
======================== ==================================================================== ==============================================================
``fse.odb``              the final routed database                                            nothing
``fse.def``              the same layout as DEF                                               nothing
``fse.gds``              the merged layout of the flow                                        the SRAM layouts, since the kit's SRAM macros are empty cells
``fse.lef``              outline (345.49 x 230.31 um), 456 signal pins, VDD and VSS on M9     routing detail, because M1 to M9 are blocked over the whole outline
``fse.v``                the routed netlist with every logic cell, clock gate and macro       taps, fill and decap cells, and supply connections
``fse.spef``             the extracted wires of the routed layout                             nothing
``fse_func_ss.lib``      timing model of the functional mode at SS (0.63 V, 100 C)            a model of scan shift
``fse_func_ff.lib``      timing model of the functional mode at FF                            a model of scan shift
``fse_MODE_CORNER.sdc``  constraints of ``func`` and ``shift`` at ``ss`` and ``ff``           nothing that sign-off reads
======================== ==================================================================== ==============================================================

Signal pins sit on M4 at the west and east edges and on M5 at the north and south edges. The SPEF comes from the platform's extraction rules, which hold a single process corner, so the one file serves both SS and FF.

Timing models
-------------

The models are written by the timer one corner a session, because with two corners loaded the fast model took the slow corner's clock latency. They are also written from the constraints without ``set_driving_cell``, since the timer would otherwise count the port driver's delay into every arc. The models carry no clock uncertainty, so the top applies its own.

Note that the models' delay arcs are nominal, while their setup and hold arcs already include the block's 5% on-chip variation. The top must therefore derate the block's delay arcs as it derates any cell, and must not derate its setup and hold arcs again. The AXI and pixel ports are related to ``clk_core`` because the divided clocks are made inside the block. Their arcs count from the divided clock's own edge, so the top must time these ports with the edges of ``clk_half`` and ``clk_quarter`` (for example by multicycle paths of 2 and 4 core cycles). We have not yet tried this at a top.

The SRAM macros have only typical Liberty views. Their delays enter the SS and FF models as typical values with a derate of 10% (early 0.90, late 1.10), so every arc that passes through a ring bank or an output macro is an estimate.

There is no model of scan shift. ``clk_scan`` enters at both ``clk_core`` and ``clk_apb``, and the timer's shift model relates every arc to ``clk_apb``. On the earlier two-lane layout its hold and clock-to-output arcs of the core-domain ports came out 30 ps (SS) and 16 ps (FF) above the flat timing, which is outside the tolerance below. The shift model is kept in build/handoff/work/ for reference only, and shift should be timed at the top on the netlist, the SPEF and the shift SDC.

Constraints
-----------

The SDC files are written by the timer after the mode's own constraints are read with the clock tree built. They need nothing from our build tree. Every clock, uncertainty, derate, load, driving cell, case value and exception is given in plain SDC. The port budgets of the block count from the mean clock arrival at the port registers, so each input and output delay keeps a ``-reference_pin`` on the clock pin of one register in ``fse.v``. The timer takes that pin's arrival from the netlist and the SPEF and gives the reconvergence credit that sign-off gives. On the earlier two-lane layout we tried resolving these delays to plain numbers, and the functional hold slack fell to -79.3 ps at SS and -55.7 ps at FF, against +20.7 and +7.9 ps with the reference pins. The pin nearest the mean arrival differs between corners, so there is one file for each mode and corner.

Read-back
---------

``make handoff-check`` reads the LEF into the router in a fresh session and compares its outline, pins and pin layers with the DEF. It reads each model into the timer and checks that every pin and arc of the file is there. The netlist, the SPEF and each SDC are then timed at each mode and corner, and no endpoint may be unconstrained. Every SDC must hold only SDC commands, with no Tcl variable, expression or path of our machine. The check fails on a missing view, a failed session, a warning that it does not expect, or a report line that it cannot parse.

The release runs of releases 1.3 (at commit d17c76f, on the same layout) and 2.3 (at commit 77582a4) (runs: port_fixes) wrote the views and read them back with these worst slacks of the netlist, SPEF and standalone SDC, in ps, with no endpoint unconstrained:

====== ====== ============= ============= ============= =============
mode   corner 1.3 setup     1.3 hold      2.3 setup     2.3 hold
====== ====== ============= ============= ============= =============
func   SS     26.3          20.5          28.0          24.9
func   FF     211.2         7.9           133.0         8.5
shift  SS     4439.6        19.2          4432.0        17.6
shift  FF     4552.6        7.9           4534.0        8.5
====== ====== ============= ============= ============= =============

Finally, the check compares each model's port timing with the flat timing of the same netlist and SPEF. It compares the setup and hold of every input against its clock port, and the latest and earliest clock-to-output of every output, with the model read at zero slew and at the SDC's 10 fF load. The tolerance is 8 ps, the hold uncertainty of every clock, because a larger model error would use up the margin that the top keeps for its own hold paths. In the release runs the largest difference was 2.6 ps at 1.35 GHz (an AXI4 output) and 6.3 ps at 1.5 GHz, over 862 port arcs at each corner. At 1.5 GHz the ``scan_out`` ports' clock-to-output in the models lies 6.3 ps (late) and 5.3 ps (early) under flat timing at SS and 3.0 ps at FF, more than any other port (2.6 ps at worst); the cause was not traced. The asynchronous inputs (``disp_vsync``, ``rst_core_n``, ``rst_apb_n``) are not compared, since the flat timing bounds them only by ``set_max_delay``, which the model leaves out. Arcs whose flat paths all lie under a crossing exception are not compared either. ``make handoff-check-selftest`` raises one setup arc of ``axi_rdata[5]`` by 20 ps in a copy of the SS model, and passes only when the comparison fails on that arc.

The 1.5 GHz grade
=================

The 1.5 GHz grade (release 2.3) runs the block at a 666.67 ps core clock on the die and pin positions of the 1.35 GHz grade (block specification, Speed grades). The ports, resets, scan, supply and bumps are the same at both grades, and so is every port budget in absolute terms, since the neighbours keep theirs. What differs for the chip:

=============================================== ========================= =========================
item                                            1.35 GHz (release 1.3)    1.5 GHz (release 2.3)
=============================================== ========================= =========================
``clk_core`` from the PLL                       1.35 GHz (740.74 ps)      1.5 GHz (666.67 ps)
``clk_half``, ``clk_quarter``                   675, 337.5 MHz            750, 375 MHz
setup uncertainty, core / half / quarter        22.2 / 44.4 / 88.9 ps     20.0 / 40.0 / 80.0 ps
AXI4 read, left inside of 590 ps                891 ps                    743 ps
pixel stream, left inside of 1,330 ps           1,633 ps                  1,337 ps
``div_sync``, left inside of 300 ps             441 ps                    367 ps
scan data in func, left inside of 150 ps        591 ps                    517 ps
resets and ``disp_vsync`` to the first register at most 740 ps            at most 666 ps
panel refresh                                   90 Hz                     100 Hz
frame at one pixel per core cycle               10.03 of 11.11 ms         9.03 of 10.00 ms
start latency after ``disp_vsync``              3.7 us + 2 DRAM latencies 3.3 us + 2 DRAM latencies
macro budget, ring bank / output macro          4.0 / 3.0 mW              4.45 / 3.34 mW
``IRQ_STATUS`` bits                             5:0                       6:0 (``APB_ERROR``)
spare cells                                     none                      120 islands, 1,680 cells
hand-off views                                  build/handoff/            build/g1500/handoff/
=============================================== ========================= =========================

Each "left inside" figure is the port's clock period less its budget, so at 1.5 GHz the block's own share of the AXI4 period is 148 ps smaller and that of ``div_sync`` 74 ps. Hold uncertainty is 8 ps, ``clk_apb`` and ``clk_scan`` are 100 MHz, and in shift every timed port takes 3.0 ns each way, at both grades. At 100 Hz the clocks stop for 0.97 ms of every frame, and the prefetch at frame start takes at most 3.07 us (2.97 us in the typical frame), which sets the shorter start latency. The display's vertical back porch must cover it.

The chip's IR budget must take the grade's macro budgets, 78.0 mW for the 20 macros at 1.35 GHz and 86.78 mW at 1.5 GHz. Sign-off adds them to each macro's typical Liberty power, and the block's static drop with them is 1.05% on VDD and 1.15% on VSS at 1.35 GHz and 1.23% and 1.44% at 1.5 GHz, within its 2% (hand-off figures).

``make handoff`` writes the views of the 1.35 GHz grade from its final routed database into build/handoff/, and ``make handoff GRADE=1500`` those of the 1.5 GHz grade from the database of its spare stage into build/g1500/handoff/. ``make handoff-check`` reads them back. The chip must take every view of a grade together. The 1.5 GHz views add ``fse_spares.tsv``, the spare list: one line per spare or tie cell with its instance, cell, island, place (lower left, um), orientation and tie net, and ``make handoff-check GRADE=1500`` compares it with the one the stage wrote and runs the spare check on the delivered DEF, netlist and list. A later fix that uses a spare takes its name and place from this list. The ``fse.lef`` of the two grades' release runs are byte-identical (``cmp``), so either grade drops into the chip floorplan with the same abstract.

For software, ``IRQ_STATUS`` and ``IRQ_ENABLE`` have bit 6, ``APB_ERROR``, at the 1.5 GHz grade only (interface specification, APB error interrupt). An access to an unmapped address completes with ``apb_pslverr`` = 1 and also sets the bit, which ``irq`` reports when bit 6 of ``IRQ_ENABLE`` is set. A driver that enables every interrupt by writing all ones to ``IRQ_ENABLE``, or that masks reads of ``IRQ_STATUS`` with 0x3F, sees the bit and should handle or mask it.

Releases 1.3 and 2.3
====================

Releases 1.3 and 2.3 carry the same fixes of the AXI4 read port and the pixel stream (block specification, Fill unit and Output packer) and are laid out again from synthesis, release 1.3 in place of release 1.2 and release 2.3 in place of release 2.2. The ports, pins, outline, bumps and budgets stay as they were, and so does the register map. Every other view is new, because the layouts were made again: the netlist, SPEF, DEF, GDS, database, Liberty models and SDCs, and at 1.5 GHz the spare list, whose 120 islands stand elsewhere than the 124 of release 2.2. No spare is used. What the chip and its software see differently:

- A read beat that the fabric presents while the engine is idle in vertical blanking, or for an ID before its AR handshake, now sets ``AXI_ERROR`` and is dropped. Before, the first set nothing, and the second was taken as burst data and could corrupt pixels.
- The stream has no gap while ``pix_ready`` is high and the selector does not stall. Before, a quad that reached the packer one slot late cost one ``clk_quarter`` cycle at the next 64-quad boundary.
- The start latency bounds are unchanged. The first quad of a frame is still sent once 64 quads are buffered.
