=================
Integration notes
=================

These notes are for the chip team that places ``fse`` next to the fabric and the display compressor. The port list and register map are in the interface specification (doc/interface.rst), and the clocking and start latency are derived in the block specification (doc/spec.rst).

Clocks and divider phase
========================

``clk_core`` comes from the chip PLL at 1.35 GHz and is the only functional clock root of the block. The block makes its own half-rate and quarter-rate clocks from it, so the fabric's AXI port and the display compressor must divide the same PLL output in the same phase. The chip clock controller drives ``div_sync`` high for one core cycle in four, sampled high at the core edge where the neighbours' half and quarter clocks rise, and gives the same pulse to the neighbours' dividers. A pulse in the wrong phase sets ``PHASE_MISMATCH`` and the block follows the new phase. ``clk_apb`` (100 MHz) is asynchronous to all of these.

The AXI port is timed on ``clk_half`` with 590 ps on each side, and the pixel stream on ``clk_quarter`` with 1,330 ps. Both budgets count from the mean clock arrival at the block's port registers, because the neighbours' divided clocks land with ours. The block's insertion delay targets are 380 ps for core and 450 ps for the divided clocks, and the neighbours should balance their trees to the same arrival.

Resets
======

Connect the fabric's ARESETn for this port to ``rst_core_n`` and the APB bridge's PRESETn to ``rst_apb_n``. Each reset must be held low for at least 80 ns with ``clk_core``, ``clk_apb`` and ``div_sync`` running. The core domain leaves reset only after the phase counter has locked to ``div_sync``, so ``div_sync`` must run before ``rst_core_n`` is released. After a core reset the active configuration is cleared and software must commit a configuration before frames run again.

Frame timing
============

A frame starts on the rising edge of ``disp_vsync``. The first quad follows within 3.6 us plus twice the DRAM read latency, and the display's vertical back porch must cover that time. At one pixel per core cycle the 3680 x 3680 frame then takes 10.03 ms, so at 90 Hz about 1 ms of every frame period is left for blanking, in which the block stops its clocks. The display compressor must accept a quad on most quarter-clock edges during the frame, since the block's output buffer absorbs only 64 quads of backpressure before the engine stalls.

DRAM images
===========

Each ring's base and coarse images start on a 4 KB boundary, and their row pitches are whole 4 KB pages, so that no burst crosses a page. The block issues at most six read bursts at a time, one per ``arid`` (0 to 5), and the fabric may interleave their data. ``axi_rready`` is high whenever the block is out of reset.

Test
====

In scan, the chip's clock controller drives ``clk_scan`` (100 MHz) into both ``clk_core`` and ``clk_apb``, with ``scan_mode`` = 1 and ``scan_en`` = 1 for shift. The block has 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. ``scan_mode`` forces every clock gate open and bypasses the reset synchronizers.

Power
=====

The block runs on one supply. The power grid uses M8 and M9 above the macros, and signal routing stays on M1 to M7. The static IR drop budget of the block is 2% of the supply per rail, assuming 4.0 mW for each ring bank and 3.0 mW for each output macro. In a hierarchy the chip's own drop adds to the block's.
