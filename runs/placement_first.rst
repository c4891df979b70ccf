=================
First placement
=================

The first placement of the full design at two lanes (commit 0ae11fe, ``make flow THREADS=8``) used the designed floorplan: ten ring banks in facing pairs along the north edge, eight along the south edge, the two output macros in the middle of the south edge, and the logic in the centre band and the bank channels. The outline follows from the synthesized area:

==================================== ==============================
item                                 value
==================================== ==============================
cell area after synthesis            11,278 um2
scan swap, 0.07 um2 a flop           20,910 flops, 1,464 um2
tree and repair growth               16%, to 14,781 um2
macros                               28,393 um2
utilization                          62%, so a core of 69,635 um2
die                                  326.1 x 217.4 um (1.5:1)
==================================== ==============================

Placement reached 60.6% utilization before the clock tree, with a final placer overflow of 0.0996 and the densest 40 um window at 58.8%. The floorplan check passed its placement items. Timing at SS with the flow constraints (ideal clocks, OCV, uncertainty) met every group:

============ ========== ==========
clock        setup WNS  hold WNS
============ ========== ==========
clk_core     +7.5       +16.7
clk_half     +183.2     +38.0
clk_quarter  +217.4     +28.1
clk_apb      +3850.3    +36.7
============ ========== ==========

Before setup repair was added to the placement stage, an earlier RTL placed at -94 ps on clk_core; repair brought it to +49.5 ps. SLVT was 6.7% of the placed cells. The reset-forcing paths of the port controls were found here too: gated by the core reset synchronizer, ``pix_valid`` had 741 - 1,330 ps available as a core-to-quarter path. Each port now has a reset synchronizer on its own clock (commit bf50b0f), and those paths meet their budgets.
