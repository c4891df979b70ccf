=============================
Floorplan at three lanes
=============================

With ``NUM_LANES`` at 3 (commit bc476e1, 93,785 synthesized cells) the floorplan scripts derive the outline, the channels, the pin regions, the taps and the root-gate position again from the netlist (``make place THREADS=6``). Nothing was scaled from the two-lane outline.

==================================== =========================================
item                                 value (build/flow/floorplan/floorplan.log)
==================================== =========================================
cell area after synthesis            15,361 um2
scan swap, 0.07 um2 a flop           27,735 flops, 1,941 um2
tree and repair growth               16%, to 20,071 um2
macros                               28,393 um2
core at 62% utilization              343.33 x 228.15 um (78,331 um2)
die                                  345.49 x 230.31 um, 79,571 um2, 1.5:1
bank channels, upper and lower       29.21 um each
fill unit width in the upper row     30.06 um, above it the AXI pins
root gates                           die centre, (172.7, 115.2) um
==================================== =========================================

The die area stays under the goal of 80,000 um2. The upper and lower bank channels come out equal at 29.2 um, and the lower row keeps 6.6 um at each side of the output pair. Placement ended with a placer overflow of 0.099. The grid's straps are the same pitches over the new outline, and the supply bumps follow from it (7 x 5 VDD and 7 x 4 VSS bumps, ``make bumps``). The floorplan check passed all 12 items: 456 pins on their edges, 27,735 scan flops in 16 chains with 4 lockup latches, and the densest 40 um window at 58.8% at (121, 121) um against the placement target of 60%.

Where the lanes sit
===================

The picture beside this record (fse_units.png, drawn by scripts/unit_map.py from the placed DEF) shows each unit in its own colour: lanes 0, 1 and 2 red, blue and green, the level selector yellow, the bank slices purple, the fill unit cyan, the packer pink, the frame sequencer olive and APB with the configuration crossing white. Macros are dark grey.

=================== ======= ============= ================ ================
unit                cells   centre (um)   x span (um)      y span (um)
=================== ======= ============= ================ ================
lane 0              17,178  (224, 99)     96 to 330        1 to 180
lane 1              16,839  (220, 106)    87 to 332        40 to 181
lane 2              17,083  (238, 118)    139 to 344       1 to 204
level selector      15,618  (78, 111)     1 to 154         38 to 212
bank slices         8,629   (139, 159)    28 to 327        1 to 229
fill                2,489   (93, 198)     34 to 175        118 to 229
packer              2,646   (159, 43)     28 to 193        2 to 116
=================== ======= ============= ================ ================

The control side of the data flow stands at the west: the clock, reset and APB pins, the configuration crossing, the level selector and the frame sequencer, with the fill unit under the AXI pins in the north. The lanes take the east half, where the band meets the channels of banks 4 to 9 above and 13 to 17 below. Each lane reads every bank through its return ports, and its output goes to the packer above the output macros in the south centre, so the east half between those banks and the packer is where the lanes' wires are shortest. The third lane reaches furthest north-east, into the channels of the upper banks 6 to 9, and lanes 0 and 1 take the lower east channels and the band above the packer. The return ports (the 2,880 word-slot flops of each lane) are centred at (244, 117), (244, 119) and (247, 125) um, in the east part of the band between the two bank rows, so a return word crosses at most half the die.

Timing and routing
==================

Placement with ideal clocks met every group at SS: clk_core setup +32.4 ps and hold +16.5 ps, SLVT 12.5% of the placed cells (place.log). After the clock tree, global routing on M2 to M7 ended with no overflow. Its first routes were 14,236 tracks short on 8,780 gcell edges, and two rounds of rip-up removed all of them. Usage was 20.1% in total and at most 28.6% (M6), and the tightest spot, at (109, 68) um, was 122% of what detailed routing can fill, over 2.1% of the die. Detailed routing then finished with no violation, and setup at SS on the global routes was +50.6 ps on clk_core.

Not checked here: the placer's per-region density is read only through the densest window, and no routing-driven placement was tried, since no region came close to overflowing.
