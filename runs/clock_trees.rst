=========================================
Clock trees and the crossing skew
=========================================

The first passing sign-off (two lanes, commit 07bb89f) left one project check failing: the clock report gave 107.6 ps between launch and capture clocks on core-to-half paths at SS, against 60 ps, and the divided trees looked 47 to 72 ps shorter than the core trees. This record follows that figure to its cause and through two trees at three lanes.

The report read no wires
========================

The clock report and the idle power script time the layout in OpenROAD after ``extract_parasitics``. In OpenROAD the extraction does not reach the timer until it is written and read back as SPEF, so both scripts had timed the layout with pin loads only. One sink of the two-lane layout, ``u_fill.select_valid``, shows it at SS: 179.6 ps of clock arrival after the extraction and 325.6 ps once the SPEF is read back. Short trees with long wires (half and quarter, from the die centre to the fill unit and the packer) lost more than the deep core tree, which is where the apparent 47 to 72 ps came from. Both scripts now write the extraction to SPEF and read it back (commit 82240bf).

With wires, the two-lane layout met every crossing (``make own-clocks`` on the layout of commit 07bb89f):

========================= ================ =================
crossing, SS func         as reported      with wires
========================= ================ =================
core to half, setup       107.6            46.8
core to half, hold        63.3             41.3
half to core, setup       36.1             36.1
half to core, hold        83.5             45.5
core to quarter, setup    76.1             55.5
core to quarter, hold     35.4             35.2
quarter to core, setup    37.4             30.8
quarter to core, hold     88.1             40.4
core insertion, max       253.8            348.7
========================= ================ =================

The insertion delay with wires, 348.7 ps against the limit of 380 ps, left little room for the larger three-lane tree.

First tree at three lanes
=========================

At three lanes (commit 2f052e7) we first cut the insertion delay. On the two-lane tree the trunk reached the root gates at 124 ps: the tree builder had put a root buffer on the port's net ahead of the trunk, because the always-on registers hung on that net, and each upper tree level drove long wires at up to 45 ps with BUFx12. The always-on registers got a root buffer beside the port, the trunk became three BUFx24 starting at the port, the tree could use BUFx16f and BUFx24, and its estimates used the extraction rules. A chain of seven BUFx4 ahead of the always-on root brought its mean arrival to the gated trees' at CTS. The tree's own estimate of its latest sink fell from 366.5 to 336.6 ps.

The routed layout then failed four crossings at SS (own-clocks on commit 2f052e7):

========================= ===========
crossing, SS func         skew (ps)
========================= ===========
core to half, setup       110.5
half to core, hold        79.8
core to quarter, setup    91.9
quarter to core, hold     96.9
========================= ===========

Every failing path had an always-on register at one end (``u_clock_ctrl.rst``, ``u_clock_ctrl.done_seen``, ``scan_lockup_1``). The always-on tree now branched off at the port, so these crossings shared no clock cell and the 5% derate applied to both whole trees. After routing the always-on tree also came out 44 ps later than the divided trees (means 341.2 against 297.2 and 298.8 ps), although the chain had been sized to within 4.5 ps on the estimates.

Second tree at three lanes
==========================

The always-on root buffer now stands beside the three root gates and hangs on the trunk's last net, so all four trees share the port and the trunk (commit e8d100d). After the tree is built, each shorter tree gets a chain of BUFx4 right behind its root until its mean early arrival meets the gated core tree's. The builder balanced the four trees within 11 ps by its estimates, and one stage each went behind the always-on and quarter roots.

``make own-clocks`` on the routed layout, in ps:

================== ========= ========= ========= ========= =========
figure             always-on gated     half      quarter   limit
================== ========= ========= ========= ========= =========
insertion max, SS  345.9     342.0     321.6     325.5     380 / 450
insertion mean, SS 337.8     322.9     318.3     319.6
skew, SS           13.7      30.8      12.0      18.2      60
insertion max, FF  231.1     226.8     217.1     216.8     380 / 450
skew, FF           10.2      24.9      9.2       15.9      60
================== ========= ========= ========= ========= =========

========================= ======== ======== ========
crossing, func            SS       FF       limit
========================= ======== ======== ========
core to half, setup       43.8     30.5     60
core to half, hold        33.1     23.8     60
half to core, setup       32.0     22.9     60
half to core, hold        50.8     31.2     60
core to quarter, setup    41.9     32.4     60
core to quarter, hold     44.0     26.9     60
quarter to core, setup    45.0     32.4     60
quarter to core, hold     40.4     31.2     60
========================= ======== ======== ========

Every crossing is within 60 ps at SS and FF. The worst is the fill data itself, from ``u_fill.half_wr`` on half to the core capture register ``u_fill.wr``, which is the latest sink of the gated tree.

Scan data paths
===============

The report now counts apart, in func, the paths that start at a lockup latch or end at a scan input. With ``scan_en`` at 0 they carry nothing, and shift has one clock. They are printed for information and are not held to 60 ps. The worst is from ``scan_lockup_1``, which ends an always-on stretch of a chain and opens on the falling edge of the always-on clock, to the scan input of ``u_fill.select_width[4]`` on half: 81.6 ps at SS and 40.8 ps at FF. Its setup and hold slack are positive at every mode and corner in the flow's route checks.

Core paths between the always-on and gated trees
================================================

Both parts of the core tree carry clk_core, so they are one domain. The report had judged each part alone and left the paths between them out. It now gives the skew of the core domain over both parts, and the launch-to-capture skew of every core path between them in both directions, at SS and FF in both modes. Each endpoint is taken with every distinct startpoint, not only its worst path, and the crossings between clocks are now counted the same way. The report is read a thousand endpoints at a time, because the first shift sessions, with all 430,000 path texts held at once, ran out of memory.

On the layout of commit e8d100d one path was over, from an always-on register to a gated one at SS in the setup view::

    clock ss func path_skew core_always_on->core_gated setup 60.1 ps limit 60 FAIL (364289 paths, every startpoint of each endpoint, worst u_cfg_cdc.active[459]$_DFFE_PP_ u_frame_seq.offset_release[34]$_DFF_P_)
    clock ss func path_skew core_gated->core_always_on hold 59.9 ps limit 60 pass (157 paths, ...)

The always-on tree arrived 15 ps after the gated tree on average at SS and 13 ps at FF, although at CTS its one BUFx4 root-delay stage had left it 7 ps late by the estimates. The root delays are now sized by the middle of each tree's arrival range, since the extremes set the worst path, and a stage stays only when it brings the middles closer. The always-on target is set 10 ps earlier, by the offset between its estimate and the routed result. The always-on tree then lost its stage, and the half and quarter trees kept theirs (0 and 1).

=========================================== ============= ============= ========
figure (ps)                                 e8d100d SS    74338c3 SS    74338c3 FF
=========================================== ============= ============= ========
insertion max, always-on / gated            345.9 / 342.0 317.8 / 341.2 214.7 / 227.7
skew, core domain whole                     34.7          37.5          25.4
core path always-on to gated, setup         60.1 (over)   32.1          26.0
core path always-on to gated, hold          35.5          59.1          34.6
core path gated to always-on, setup         18.1          43.2          21.5
core path gated to always-on, hold          59.9          32.0          24.5
worst crossing, every startpoint            not measured  51.7          33.1
scan data path, lockup to half SI           81.6          38.2          17.5
=========================================== ============= ============= ========

The func and shift sessions give the same core figures, and the shift mode's scan paths between the parts are within 53.0 ps. The worst core path is now ``u_clock_ctrl.rst`` to ``u_fill.wr[112]``, the latest sink of the gated tree, at 59.1 ps in the hold view at SS. The sign-off command's timing on this layout, run alone with ``--only slack,electrical``, gave setup slack +49.2 ps and hold slack +6.9 ps, with every electrical item passing. The figures of the table come from ``scripts/clock_report.py`` on that layout, built in a separate build folder from commit 74338c3.

Not measured: clock arrivals at TT.
