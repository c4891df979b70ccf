=======================================
Synthesis at two, three and four lanes
=======================================

The first synthesis of the whole RTL at four lanes (commit 0eaf675, synthesis at SS with LVT and SLVT cells, 740.74 ps core clock) gave 174,647 cells and 44,793 registers, twice the planned 82,000 and well beyond the roughly 110,000 cells that sign-off fits on this machine. Per unit:

=============== ========= ============
unit            cells     plan
=============== ========= ============
g_lane (4)      77,954    4 x 12,500
u_level_sel     26,151    3,500 + lanes
g_bank (18)     49,466    18 x 810
u_frame_seq     7,331     1,500
u_cfg_cdc       3,552     1,500
others          9,893
=============== ========= ============

Two causes stood out. Each bank slice held a four-entry fill write buffer, about 550 flops, although the fill capture register already holds a write for two core cycles. We dropped the buffer: a slice now writes straight from the capture register, in its first cycle when no read waits (or the stream is urgent) and in its second cycle in any case. Second, most registers load under an enable, and without clock gating every bit carries its own multiplexer. Synthesis now turns shared enables of eight bits or more into clock gates (ICGx2), whose test enables the scan swap ties to ``scan_en``.

With both changes (commit 0ae11fe):

=============== ========== ==========
unit            two lanes  four lanes
=============== ========== ==========
g_lane          33,281     70,866
u_level_sel     11,939     19,756
g_bank          6,047      10,525
u_frame_seq     5,394      5,531
u_cfg_cdc       2,074      2,074
others          8,702      10,845
total           67,437     119,597
=============== ========== ==========

A lane with its issue stage and queues costs about 26,000 cells, twice the plan's 15,000, mostly in the 24 word slots of 128 bits and the filter pipeline. We then set ``NUM_LANES`` to 2 and wrote that two lanes came nearest the planned 82,000 cells. That comparison left out three lanes, which are inside the accepted range of 2 to 4, so the conclusion was wrong.

Lane count
==========

All three counts at the RTL of commit bc476e1 (``make synth-lanes-2``, ``make synth``, ``make synth-lanes-4``):

=============== ========== ============ ==========
unit            two lanes  three lanes  four lanes
=============== ========== ============ ==========
g_lane          32,897     51,286       70,640
u_level_sel     11,997     15,645       19,456
g_bank          6,033      8,679        10,393
u_frame_seq     5,431      5,443        5,501
u_cfg_cdc       3,140      3,085        3,181
others          8,377      9,647        10,975
total           67,875     93,785       120,146
SLVT share      2.4%       2.4%         2.7%
=============== ========== ============ ==========

A lane costs about 26,100 cells and the fixed part about 15,600. Three lanes (93,785 cells, 11,785 over the plan) come nearest the planned 82,000, since two lanes fall 14,125 short, and they stay below the roughly 110,000 synthesized cells that sign-off fits on this machine. ``NUM_LANES`` is therefore 3 in the RTL and the Makefile. The bench's workload run holds one pixel per core cycle at three lanes (``bench_pixels_per_kcycle`` 1000, underflow count 0, sign-off bench check at commit bc476e1).
