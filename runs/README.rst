====
Runs
====

One row per run that decided something. Slack is in ps at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the setup uncertainty of each clock; before the clock tree the clocks are ideal. The records beside this file give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS core
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area um2
     - record
   * - first synthesis, four lanes
     - 0eaf675
     - synthesis
     - 174,647
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 54,116
     - synthesis_lanes.rst
   * - synthesis with clock gating, two and four lanes
     - 0ae11fe
     - synthesis
     - 67,437 / 119,597
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - synthesis_lanes.rst
   * - first placement, two lanes
     - 0ae11fe
     - placement
     - 67,437
     - +7.5
     - 0
     - +16.7 (ideal clocks)
     - 0.0996 (placer)
     - n/a
     - 42,255 cells
     - placement_first.rst
   * - first whole sign-off
     - 1c23d75
     - GDS
     - 67,888
     - -57.1
     - -272 (13 ends)
     - -24.5 (shift FF)
     - 0
     - 0
     - 14,419 cells
     - signoff_first.rst
   * - first passing sign-off
     - 07bb89f
     - GDS
     - 67,909
     - +63.8
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 14,383 cells
     - signoff_pass.rst
   * - synthesis at two, three and four lanes
     - bc476e1
     - synthesis
     - 67,875 / 93,785 / 120,146
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - synthesis_lanes.rst
   * - first placement, three lanes
     - bc476e1
     - placement
     - 93,785
     - +32.4
     - 0
     - +16.5 (ideal clocks)
     - 0.099 (placer)
     - n/a
     - 78,331 core
     - placement_three_lanes.rst
   * - first clock tree at three lanes, whole sign-off
     - 2f052e7
     - GDS
     - 93,765
     - +59.3
     - 0
     - +8.1
     - 0
     - 0
     - 19,358 cells
     - clock_trees.rst
   * - second clock tree, recorded sign-off
     - e8d100d
     - GDS
     - 93,765
     - +52.2
     - 0
     - +7.6 (shift SS)
     - 0
     - 0
     - 19,225 cells
     - signoff_three_lanes.rst
   * - release 1.0, make signoff from a clean checkout
     - b7bc6a7
     - GDS and views
     - 93,765
     - +52.2
     - 0
     - +7.6 (shift SS)
     - 0
     - 0
     - 19,225 cells
     - signoff_three_lanes.rst

   * - always-on root delay removed, core paths judged
     - 74338c3
     - GDS
     - 93,765
     - +49.2
     - 0
     - +6.9 (shift FF)
     - 0
     - 0
     - 19,256 cells
     - clock_trees.rst
   * - release 1.1, make signoff from a clean checkout, sign-off command again after recording
     - 26dd0fc, 3230519
     - GDS and views
     - 93,765
     - +49.2
     - 0
     - +6.9 (shift FF)
     - 0
     - 0
     - 19,256 cells
     - signoff_three_lanes.rst
   * - release 1.1 in one run, make signoff from a clean checkout
     - 5df7aee
     - GDS and views
     - 93,765
     - +49.2
     - 0
     - +6.9 (shift FF)
     - 0
     - 0
     - 19,256 cells
     - signoff_three_lanes.rst
   * - release 1.2 revision of the 1.1 layout, sign-off of signoff/fse_eco.toml with --record
     - 946c4b1
     - GDS
     - 93,766 (93,981 in the patched synthesis)
     - +49.2
     - 0
     - +6.9 (shift FF)
     - 0
     - 0
     - 19,256 cells
     - release_1_2.rst
   * - release 1.2, make signoff --release from a clean checkout
     - 13d3c93
     - GDS and views
     - 93,766 (93,981 in the patched synthesis)
     - +49.2
     - 0
     - +6.9 (shift FF)
     - 0
     - 0
     - 19,256 cells
     - release_1_2.rst
   * - 1.5 GHz grade, first placement and route
     - 4bde7a1
     - GDS
     - 93,454
     - +28.6 (flow, SS)
     - 0
     - +7.5 (func FF, flow)
     - 0
     - 0
     - 19,751 cells
     - speed_grade_1500.rst
   * - 1.5 GHz grade, always-on root delay aimed at the gated tree's middle
     - 9b6e323
     - GDS
     - 93,454
     - +33.6 (flow, SS)
     - 0
     - not kept
     - 0
     - 0
     - 19,665 cells
     - speed_grade_1500.rst
   * - 1.5 GHz grade, pins of release 1.2 from the pin table (release 2.0 layout), flow timing
     - ba90425
     - GDS
     - 93,454
     - +34.6 (flow, SS)
     - 0
     - +7.8 (func and shift FF, flow)
     - 0
     - 0
     - 19,538 (flow's design area less macros)
     - speed_grade_1500.rst
   * - release 2.0, sign-off of signoff/fse_1500.toml with --record
     - ba90425
     - GDS
     - 93,434 (sign-off's count)
     - +38.4
     - 0
     - +4.5 (shift SS)
     - 0
     - 0
     - 19,251 cells
     - speed_grade_1500.rst
   * - release 2.0, make signoff GRADE=1500 --release from a clean checkout
     - 7b4d752
     - GDS and views
     - 93,434 (sign-off's count)
     - +38.4
     - 0
     - +4.5 (shift SS)
     - 0
     - 0
     - 19,251 cells
     - speed_grade_1500.rst
   * - release 1.2 after the grade refactor, make signoff --release
     - 7b4d752 to 6b67a33
     - GDS and views
     - 93,766 (93,981 in the patched synthesis)
     - +49.2
     - 0
     - +6.9 (shift FF)
     - 0
     - 0
     - 19,256 cells
     - speed_grade_1500.rst
   * - release 1.1 after the grade refactor, make signoff RELEASE=1.1 --release
     - 7b4d752 to 6b67a33
     - GDS and views
     - 93,765
     - +49.2
     - 0
     - +6.9 (shift FF)
     - 0
     - 0
     - 19,256 cells
     - speed_grade_1500.rst
   * - release 2.1, first spare stage: 86 islands, tie nets routed among the start nets
     - 04fe806 (working copy)
     - spare stage
     - 1,204 spares and ties added
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router); 127 start nets rerouted
     - n/a
     - spare_cells.rst
   * - release 2.1, 124 islands, start nets held, 18 nm from old wires
     - 04fe806
     - spare stage and route checks
     - 1,736 added
     - n/a
     - 0
     - n/a
     - 0
     - 2 (end-of-line keep-out)
     - n/a
     - spare_cells.rst
   * - release 2.1, sign-off of signoff/fse_1500_spare.toml with --record
     - e9eaaf4
     - GDS
     - 93,434 (sign-off's count), 114,169 placed
     - +38.3
     - 0
     - +4.5 (shift SS)
     - 0
     - 0
     - 19,439 cells
     - spare_cells.rst
   * - release 2.1, make signoff GRADE=1500 --release from a clean checkout
     - f98380e
     - GDS and views
     - 93,434 (sign-off's count), 114,169 placed
     - +38.3
     - 0
     - +4.5 (shift SS)
     - 0
     - 0
     - 19,439 cells
     - spare_cells.rst
   * - release 2.0 again, make signoff GRADE=1500 RELEASE=2.0 --release
     - f98380e
     - GDS and views
     - 93,434 (sign-off's count)
     - +38.4
     - 0
     - +4.5 (shift SS)
     - 0
     - 0
     - 19,251 cells
     - spare_cells.rst
   * - release 2.2, fix stage, first runs (scan-out driver, then a shared buffer moved)
     - 563ebce (working copy)
     - fix stage, route checks and sign-off equiv
     - 20 spares used, none added
     - -34.7 (flow timing, scan_out[14]), then +38.3
     - n/a
     - n/a
     - 0
     - 0
     - 19,439 cells
     - apb_error_fix.rst
   * - release 2.2, trial: the status bit alone from spares chosen by hand
     - 563ebce (working copy)
     - fix stage; sign-off frozen, equiv, rtl and timing
     - 6 spares used, none added
     - +38.3
     - 0
     - +4.4 (shift SS)
     - 0
     - 0
     - 19,439 cells
     - apb_error_fix.rst
   * - release 2.2, sign-off of signoff/fse_1500_fix.toml with --record
     - 8436246
     - GDS
     - 93,819 (sign-off's count of the 2.2 synthesis), 114,169 placed
     - +38.3
     - 0
     - +3.9 (shift SS)
     - 0
     - 0
     - 19,439 cells
     - apb_error_fix.rst
   * - release 2.2, make signoff GRADE=1500 --release from a clean checkout
     - 45f3511
     - GDS and views
     - 93,819 (sign-off's count of the 2.2 synthesis), 114,169 placed
     - +38.3
     - 0
     - +3.9 (shift SS)
     - 0
     - 0
     - 19,439 cells
     - apb_error_fix.rst
   * - release 2.1 again, make signoff GRADE=1500 RELEASE=2.1 --release after release 2.2
     - f980e66 (the working build, no release 2.1 stage input changed)
     - GDS and views
     - 93,434 (sign-off's count)
     - +38.3
     - 0
     - +4.5 (shift SS)
     - 0
     - 0
     - 19,439 cells
     - apb_error_fix.rst
   * - release 2.0 again, signoff run signoff/fse_1500.toml --release after release 2.2
     - f980e66 (the working build, no release 2.0 stage input changed)
     - sign-off command only
     - 93,434 (sign-off's count)
     - +38.4
     - 0
     - +4.5 (shift SS)
     - 0
     - 0
     - 19,251 cells
     - apb_error_fix.rst
   * - release 1.3 and 2.3, first layouts (idle beat on the port's ``axi_rready``), 2.3 record run
     - deea6ca (working build)
     - GDS
     - 2.3: 96,048 (sign-off's count)
     - +49.4 / +17.3 (flow)
     - 0
     - +10.1 / +10.0 (flow)
     - 0
     - 0
     - 20,033 (2.3, with 124 islands)
     - port_fixes.rst
   * - release 1.3, idle beat on ``rready``, record run
     - 07c1735 (working build)
     - GDS
     - 94,275
     - +64.4
     - 0
     - +7.3 (shift SS)
     - 0
     - 0
     - 19,649 cells
     - port_fixes.rst
   * - release 1.3, always-on tree aimed 10 ps late, release run
     - d17c76f (working build, byte-identical to the landing check's)
     - GDS
     - 94,275
     - +39.5
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 19,722 cells
     - port_fixes.rst
   * - release 2.3, always-on tree aimed 10 ps late, release run
     - d17c76f (working build, byte-identical to the landing check's)
     - GDS
     - 95,596, 1,680 spares and ties added
     - +38.6
     - 0
     - +7.1 (shift FF)
     - 0
     - 0
     - 20,046 cells
     - port_fixes.rst
   * - release 2.3, one BUFx6f always-on stage aimed 3 ps late, release run
     - 77582a4 (working build)
     - GDS
     - 95,596, 1,680 spares and ties added
     - +30.7
     - 0
     - +8.3 (func and shift FF)
     - 0
     - 0
     - 20,046 cells
     - port_fixes.rst
   * - release 1.3, wire length recorded again, release run
     - 77582a4 (working build, byte-identical to d17c76f's)
     - GDS
     - 94,275
     - +39.5
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 19,722 cells
     - port_fixes.rst
