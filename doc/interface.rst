======================================
Starthroat-FSE interface specification
======================================

This is what the engine shows at its ports and registers, in enough detail to verify it from outside. The function behind it is in the block specification (doc/spec.rst).

Ports
=====

================== ===== ======= =============== ===========================================
port               dir   width   clock           function
================== ===== ======= =============== ===========================================
``clk_core``       in    1                       core clock, 1.35 GHz, from the chip PLL
``clk_apb``        in    1                       APB clock, 100 MHz, asynchronous to core
``rst_core_n``     in    1       async           core, half and quarter reset, active low
``rst_apb_n``      in    1       async           APB reset, active low
``div_sync``       in    1       ``clk_core``    divider phase, high for one cycle in four
``scan_mode``      in    1       static          0 in function, 1 in scan
``scan_en``        in    1       ``clk_scan``    shift enable
``scan_in``        in    16      ``clk_scan``    scan chain inputs
``scan_out``       out   16      ``clk_scan``    scan chain outputs
``apb_psel``       in    1       ``clk_apb``     APB4 subordinate
``apb_penable``    in    1       ``clk_apb``
``apb_pwrite``     in    1       ``clk_apb``
``apb_paddr``      in    12      ``clk_apb``     byte address, bits 1:0 ignored
``apb_pwdata``     in    32      ``clk_apb``
``apb_pstrb``      in    4       ``clk_apb``     write byte strobes
``apb_pprot``      in    3       ``clk_apb``     ignored
``apb_prdata``     out   32      ``clk_apb``
``apb_pready``     out   1       ``clk_apb``
``apb_pslverr``    out   1       ``clk_apb``
``irq``            out   1       ``clk_apb``     level interrupt
``axi_arvalid``    out   1       ``clk_half``    AXI4 read address channel
``axi_arready``    in    1       ``clk_half``
``axi_araddr``     out   40      ``clk_half``
``axi_arlen``      out   8       ``clk_half``    beats - 1
``axi_arsize``     out   3       ``clk_half``    always 4 (16 bytes)
``axi_arburst``    out   2       ``clk_half``    always 01 (INCR)
``axi_arid``       out   4       ``clk_half``    stream number 0..5
``axi_arcache``    out   4       ``clk_half``    always 0011
``axi_arprot``     out   3       ``clk_half``    always 000
``axi_rvalid``     in    1       ``clk_half``    AXI4 read data channel
``axi_rready``     out   1       ``clk_half``
``axi_rdata``      in    128     ``clk_half``
``axi_rresp``      in    2       ``clk_half``
``axi_rlast``      in    1       ``clk_half``
``axi_rid``        in    4       ``clk_half``
``pix_valid``      out   1       ``clk_quarter`` pixel stream
``pix_ready``      in    1       ``clk_quarter``
``pix_data``       out   120     ``clk_quarter`` four pixels, leftmost in bits 29:0
``pix_sof``        out   1       ``clk_quarter`` first quad of the frame
``pix_eol``        out   1       ``clk_quarter`` last quad of a row
``disp_vsync``     in    1       async           frame start on its rising edge
================== ===== ======= =============== ===========================================

The AXI port and the pixel stream run on the divided clocks. Their neighbours divide the same PLL output in the same phase (``div_sync``), so a port on ``clk_half`` changes and is sampled only at core edges where ``clk_half`` rises, and likewise for ``clk_quarter``. ``disp_vsync`` must stay high for at least 4 core cycles and low for at least 4.

Pixel stream
------------

A quad is transferred at a ``clk_quarter`` edge where ``pix_valid`` and ``pix_ready`` are both high. ``pix_valid``, ``pix_data``, ``pix_sof`` and ``pix_eol`` hold while ``pix_valid`` is high and ``pix_ready`` is low. The frame's quads come in raster order, width/4 per row, exactly once each.

AXI4 read port
--------------

The engine issues one burst per source row and keeps at most one burst outstanding per ``arid`` (six in all). Every burst is INCR of 16-byte beats and lies within one 4 KB page. ``axi_rready`` is high whenever ``rst_core_n`` is high and the core is out of reset (it rises at the first ``clk_half`` edge after the release), so the fabric never sees backpressure on R. Beats of different IDs may interleave. A beat with ``axi_rresp`` other than OKAY is written to the ring bank as received and sets ``AXI_ERROR``. Read data for an ID with no burst outstanding also sets ``AXI_ERROR`` and is dropped. A burst is outstanding from its AR handshake until its last beat, so this holds for a beat that comes before or at the edge of its AR handshake, and for a beat taken while the engine is idle in vertical blanking.

APB
---

Transfers follow APB4 with no wait states once the APB reset has been synchronized. ``apb_pready`` is low while ``rst_apb_n`` is low and for the two ``clk_apb`` rising edges after it rises, which the reset synchronizer takes, and high from the third edge on. An access started in the first cycle after the reset is therefore held with wait states and then completes. For example, a setup phase that starts right after ``rst_apb_n`` rises enters its access phase at the first edge, waits at the second and completes at the third. An address outside the map below gives ``apb_pslverr`` = 1. The write is then ignored and a read returns 0. A write to an RO register is ignored and completes without an error. Writes honour ``apb_pstrb``, so a write to ``COMMIT`` commits only when ``apb_pstrb[0]`` and bit 0 of the data are both 1. Reserved bits read 0. ``irq`` is high while any bit of ``IRQ_STATUS`` is set whose bit in ``IRQ_ENABLE`` is set.

Registers
=========

Registers marked S are shadow registers: writes go to the shadow set, and the engine uses the values only from the frame start that takes the next commit. Reads of an S register return the shadow value.

Global registers
----------------

======= ==================== ===== ==================================================================
offset  name                 type  fields
======= ==================== ===== ==================================================================
0x000   ``ID``               RO    31:0 = 0x46534501
0x004   ``CTRL``             RW S  0 ``ENABLE``: run frames on ``disp_vsync``
0x008   ``COMMIT``           RW    write 1 to bit 0 to commit. Read: 0 ``PENDING`` (held set waits for a frame start), 1 ``QUEUED`` (a second commit waits for the first)
0x00C   ``STATUS``           RO    0 ``CORE_RESET`` (core domain in reset), 1 ``PHASE_LOCKED`` (falls when ``div_sync`` misses a phase-0 edge, rises at the next pulse), 2 ``ACTIVE_ENABLE`` (``ENABLE`` of the active set), 3 ``FRAME_BUSY`` (1 from the ``disp_vsync`` rise that starts a frame until the frame ends)
0x010   ``IRQ_STATUS``       W1C   0 ``FRAME_DONE``, 1 ``AXI_ERROR``, 2 ``UNDERFLOW``, 3 ``PHASE_MISMATCH``, 4 ``COMMIT_TAKEN``, 5 ``FRAME_OVERRUN``, 6 ``APB_ERROR`` (1.5 GHz grade)
0x014   ``IRQ_ENABLE``       RW    5:0 (6:0 at the 1.5 GHz grade), one bit per ``IRQ_STATUS`` bit
0x018   ``FRAME_COUNT``      RO    15:0 frames completed since the core reset, wrapping
0x01C   ``UNDERFLOW_COUNT``  RO    15:0 stall cycles of the last completed frame, saturating
0x020   ``FRAME_SIZE``       RW S  11:0 width in pixels (multiple of 16, 16 to 3680), 27:16 height (1 to 3680)
0x024   ``GAZE``             RW S  11:0 x, 27:16 y, in panel pixels
0x028   ``FOVEA_RADIUS_SQ``  RW S  24:0 square of the fovea radius in pixels
0x02C   ``MIDDLE_RADIUS_SQ`` RW S  24:0 square of the middle ring's outer radius
======= ==================== ===== ==================================================================

Ring registers
--------------

Ring ``k`` (0 fovea, 1 middle, 2 periphery) has its registers at 0x040 + 0x40 * ``k``. All are RW S.

======= ================== ==================================================================
offset  name               fields
======= ================== ==================================================================
+0x00   ``ORIGIN``         11:0 x, 27:16 y of the window's top-left pixel
+0x04   ``SIZE``           10:0 base width in texels, 26:16 base height in texels (1 to 1024)
+0x08   ``BASE_ADDR_LO``   31:12 address bits 31:12 of base row 0 (bits 11:0 read 0)
+0x0C   ``BASE_ADDR_HI``   7:0 address bits 39:32
+0x10   ``COARSE_ADDR_LO`` 31:12 address bits 31:12 of coarse row 0
+0x14   ``COARSE_ADDR_HI`` 7:0 address bits 39:32
+0x18   ``PITCH``          7:0 base row pitch, 23:16 coarse row pitch, in 4 KB pages (1 to 255)
+0x1C   ``BAND_START``     24:0 squared distance where the blend towards the coarse level starts
+0x20   ``BAND_SCALE``     15:0 blend slope (see the block specification, Ring and blend)
======= ================== ==================================================================

All registers reset to 0 except ``ID`` and ``STATUS``, which shows live state (0x2 right after both resets with the phase locked). After ``rst_apb_n``, ``STATUS`` reads 0 in an access that completes within five ``clk_apb`` cycles of the release, while its bits cross again.

Status from the core reaches the registers within 12 ``clk_apb`` cycles plus 30 core cycles. In that time a core event is set in ``IRQ_STATUS``, a change of ``STATUS`` can be read, and the end of a frame reaches ``FRAME_COUNT`` and ``UNDERFLOW_COUNT``.

APB error interrupt (1.5 GHz grade)
-----------------------------------

Release 2.2 records every APB access that ends in an error. ``IRQ_STATUS.APB_ERROR`` (bit 6) is set at the ``clk_apb`` edge at which an access completes (``apb_psel``, ``apb_penable`` and ``apb_pready`` high) with ``apb_pslverr`` = 1. Reads and writes both set it, and so does an access to an unmapped address that the reset synchronizer held with wait states, since the access completes only once ``apb_pready`` is high. The bit is cleared by writing 1 to it with ``apb_pstrb[0]`` high, like the other bits. ``IRQ_ENABLE`` bit 6 enables it, and ``irq`` is high while ``IRQ_STATUS[6]`` and ``IRQ_ENABLE[6]`` are both 1, as for bits 5:0. ``rst_apb_n`` clears both bits and ``rst_core_n`` leaves them.

An interconnect that drops ``PSLVERR`` on its way to the processor therefore still leaves a trace of the access. For example, a read of 0x030 returns 0 with ``apb_pslverr`` = 1 and sets ``APB_ERROR``. With ``IRQ_ENABLE`` = 0x40, ``irq`` rises after that edge, and a write of 0x40 to ``IRQ_STATUS`` clears the bit and drops ``irq``. Releases 1.1 to 2.1 read 0 in bit 6 of both registers.

Frames
======

A frame starts at a rising edge of ``disp_vsync`` while the engine is idle. The engine first takes a pending commit (setting ``COMMIT_TAKEN``), then runs the frame if the active ``ENABLE`` is 1 and otherwise stays idle. A frame ends once its last quad has been accepted and no read is pending, neither an AR waiting for ``axi_arready`` nor a burst outstanding. It is reported then: ``FRAME_DONE`` is set, ``UNDERFLOW`` too if the frame stalled, and ``FRAME_COUNT`` and ``UNDERFLOW_COUNT`` take the frame's figures. A rising edge of ``disp_vsync`` before the frame has ended is ignored and sets ``FRAME_OVERRUN``. The first ``pix_valid`` follows ``disp_vsync`` within the start latency of the block specification.

Resets
======

Each reset must be low for at least 80 ns with ``clk_core``, ``clk_apb`` and ``div_sync`` running. No port accepts a transfer while the logic behind it is in reset.

=================== ==============================================================================================
reset               what it does alone
=================== ==============================================================================================
``rst_core_n``      Stops the frame at once. ``axi_arvalid``, ``axi_rready`` and ``pix_valid`` go low asynchronously and stay low until the reset ends. The active configuration is cleared, so ``ENABLE`` is 0 and no frame runs until a commit is taken. ``FRAME_COUNT`` and ``UNDERFLOW_COUNT`` read 0 from a few ``clk_apb`` cycles after the core leaves reset. ``IRQ_STATUS`` keeps its bits, but an event that the core raised and had not yet passed to APB when the reset began may be lost. The APB registers, the shadow and held sets and a pending commit are kept, and the commit is taken at the first frame start after the reset. A commit that a frame start took within one ``clk_apb`` cycle before the assertion either stays pending and is taken again after the reset, or counts as taken and is lost with the active set (the order is free). APB accesses work throughout, with ``STATUS.CORE_RESET`` = 1. The fabric's ``ARESETn`` is ``rst_core_n`` too, so no read data is outstanding after it. The phase counter is not reset.
``rst_apb_n``       Clears every APB register, the shadow set and ``IRQ_STATUS`` (``APB_ERROR`` too). ``apb_pready`` and ``irq`` are 0 while it is low, so no access completes. The held set keeps its value. A pending commit is dropped, unless a frame start takes it before the core sees the request fall, which is up to one ``clk_apb`` cycle plus two core cycles after the assertion. In that window either outcome can occur. Core events raised while the reset is low, or still on their way to APB when it falls, are set in ``IRQ_STATUS`` after the release. ``FRAME_COUNT`` and ``UNDERFLOW_COUNT`` read 0 until the core next reports an event, because every report carries the counts (a ``COMMIT_TAKEN`` at the next frame start already restores them). Frames keep running with the active set.
both                As ``rst_core_n`` and ``rst_apb_n`` together. After release the engine is idle with ``ENABLE`` = 0.
=================== ==============================================================================================

The core domain leaves reset within 8 core cycles of ``rst_core_n`` rising if the phase is locked. A ``disp_vsync`` rising edge after that starts a frame. A rising edge that comes while ``rst_core_n`` is low, or before the core has left reset, may or may not start a frame (the order is free), and it never sets ``FRAME_OVERRUN``.

Contention and ordering
=======================

Wherever two requests can meet on one resource, the outcome is as below, or the order is free where the table says so.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - Two lanes request one bank in one cycle
     - Both are served, oldest queue head first, lower lane number on a tie. The order affects timing only, never pixel values.
   * - Fill write and read on one bank
     - The write takes the bank in its first cycle when its stream's margin is below 2 output rows or no read is queued, and otherwise exactly one cycle later, ahead of any read. A read never sees a row before its last write (a row is valid only after it).
   * - Refill of a slot that still has queued reads
     - Cannot happen. A slot is refilled only after the selector has left its row and its queued reads are served.
   * - Two banks return to one lane in one cycle
     - Both words are kept, since they land on different return ports.
   * - Bursts of two IDs return interleaved on R
     - Each beat is written to the row of its own ID, in the order in which that ID's beats arrive. The order between IDs is free and does not change the pixels.
   * - Commit while a frame runs
     - The running frame keeps its active set. The commit stays ``PENDING`` and is taken at the next frame start, and a ``disp_vsync`` during the frame does not take it.
   * - Commit during a frame start load
     - A ``COMMIT`` write that completes at least one ``clk_apb`` cycle plus 6 core cycles before the rising edge of ``disp_vsync`` is taken at that frame start, and one that completes after the edge is taken at the next one. In between the order is free.
   * - Commit during vertical blanking
     - Taken at the next frame start.
   * - Commit while a commit is pending
     - Queued. The second commit copies the shadow set into the held set when the first is acknowledged, and takes effect one frame later. A further commit while ``QUEUED`` is 1 merges into the queued one.
   * - ``COMMIT`` written in the ``clk_apb`` cycle in which the acknowledge of a pending commit returns
     - The new commit is kept. It becomes the pending commit, with its own copy of the shadow set.
   * - APB write to a shadow register while a commit is pending
     - Allowed. The held set of the pending commit is unchanged. While ``QUEUED`` is 1, though, the queued commit copies the shadow set only when the first is acknowledged, so a shadow write made then may or may not be in it (the order is free). Software that needs the values of its own ``COMMIT`` write waits for ``QUEUED`` = 0 before writing the next set.
   * - Write of 1 to an ``IRQ_STATUS`` bit in the ``clk_apb`` cycle in which the same event arrives
     - The event wins and the bit stays set, so no event is lost.
   * - Write of 1 to ``IRQ_STATUS[6]`` at the edge at which an access completes with ``apb_pslverr`` = 1 (1.5 GHz grade)
     - The set wins and ``APB_ERROR`` stays set, as for the core events. Under APB4 one edge can't complete both, since the access that clears is itself mapped. A checker that drives any input sequence can reach it, though, with an unmapped setup phase (0x030, say) followed by an access phase at 0x010 with ``apb_pwdata[6]`` and ``apb_pstrb[0]`` high.
   * - Read of ``FRAME_COUNT`` or ``UNDERFLOW_COUNT`` while a frame end is being reported
     - The read returns the old or the new value. Both registers change in the same ``clk_apb`` cycle, but two separate reads may fall on either side of it.
   * - APB access during ``rst_core_n``
     - Served normally. Committed values wait for the frame start after the reset.
   * - ``disp_vsync`` during a running frame
     - Ignored, and ``FRAME_OVERRUN`` is set.
   * - ``div_sync`` changes phase while ``rst_core_n`` is low
     - The counter follows the new phase without setting ``PHASE_MISMATCH``, and the core leaves reset in the new phase.
   * - ``rst_core_n`` during a quad transfer
     - ``pix_valid`` falls at once and the frame is abandoned. A quad at the ``clk_quarter`` edge at which ``rst_core_n`` falls may or may not be taken by the display (the order is free). The display must drop the rest of the frame, and the next frame starts with ``pix_sof``.
   * - ``rst_core_n`` during an AR handshake or a read burst
     - ``axi_arvalid`` and ``axi_rready`` fall at once, even before ``axi_arready``. The fabric's port is in reset too, so the burst is dropped on both sides and none is outstanding after the reset.
   * - ``rst_apb_n`` during an APB access
     - ``apb_pready`` falls at once, so the access does not complete while the reset is low. The bridge is in reset too and abandons it.
