=======================================
APB error interrupt (release 2.2)
=======================================

Release 2.2 is the routed release 2.1 database with ``IRQ_STATUS.APB_ERROR`` and its enable built from spares in metal only, by the scripted stage flow/fix.tcl (``make fix GRADE=1500``). This record covers the nets that the stage found, the trial with the status bit alone, the stage's runs and their fixes, the hold of the new and changed paths, and the sign-off runs.

Nets found by function
======================

scripts/fix_nets.py reads the release 2.1 netlist (build/g1500/flow/spare/fse_spare.v) and takes the truth table of every net whose cone has at most 18 sources among the APB ports and the two response registers. Where several nets have the wanted function, the stage takes the one behind the most cells, then the nearest to the flops' island.

======================= ============================================ ====================== =======================
function                wanted                                       nets found             taken
======================= ============================================ ====================== =======================
``psel``                ``apb_psel``                                 1                      ``net15870`` (input buffer)
``penable``             ``apb_penable``                              1                      ``net15869``
``pwdata6``             ``apb_pwdata[6]``                            1                      ``net15903``
``pstrb0``              ``apb_pstrb[0]``                             2                      ``net25528`` (behind hold buffer ``hold26555``)
``pstrb0_n``            not ``apb_pstrb[0]``                         1                      ``u_apb_regs._0034_``
``pready``              the synchronized APB reset (``apb_pready``)  5                      ``net16099``
``pslverr``             the response register ``pslverr``            1                      ``net16100``
``write_n``             not (access phase of a mapped write)         1                      ``net5809``
``write_status``        mapped write of word 4                       1                      ``u_apb_regs._0602_``
``decode_status_n``     ``paddr[11:2]`` is not 4                     1                      ``u_apb_regs._0121_``
``decode_enable_n``     ``paddr[11:2]`` is not 5                     1                      ``u_apb_regs._0142_``
``read_enable``         the response register's read enable          1                      ``u_apb_regs._0608_``
======================= ============================================ ====================== =======================

No decode had to be built from spares. The read data register of bit 6 is ``u_apb_regs.prdata[6]`` (D on ``u_apb_regs._0609_``), the flop behind ``apb_prdata[6]``, and ``irq`` is driven by the output buffer ``output16155`` from ``net16155``. The interrupt registers are the 12 flops in the cone of ``irq``: the six ``IRQ_STATUS`` flops and three ``IRQ_ENABLE`` flops on ``clknet_leaf_6_clk_apb``, three ``IRQ_ENABLE`` flops on ``clknet_leaf_8_clk_apb``.

The trial
=========

``make fix-trial GRADE=1500`` built the status bit alone in build/g1500/fix-trial, with spares chosen by hand (flow/fix_settings.tcl): the flop ``spare_i31_dff0``, the NAND2s ``spare_i31_nand0`` and ``nand1``, ``spare_i66_nand0``, and the OAI22s ``spare_i31_oai`` and ``spare_i66_oai``. The flop was clocked from ``clknet_leaf_6_clk_apb`` and kept its scan pins tied. 17 nets changed, and no other net was rerouted.

``signoff run signoff/fse_1500_fix.toml --only frozen,equiv,rtl -D flow=build/g1500/fix-trial --out build/g1500/so-fix-trial`` gave:

- ``frozen`` pass, 5 of 5. ``base_layers`` printed "0 changes", as did ``ports``, ``pins``, ``pin_order`` and ``outline``. The figures were 0 cells added, removed, resized or moved, and 17 nets rerouted. The stage's own count of changed nets is the same.
- ``equiv`` and ``rtl`` fail, as they must with part of the logic missing: ``irq`` and ``u_apb_regs.prdata[6]`` differ, and ``u_apb_regs.irq_status[6]`` and ``irq_enable[6]`` have no partner. The trial's flop drives only its own D and no output. In the whole fix, where the two flops drive the read data and ``irq``, both were paired with the RTL's registers and both checks passed, although their names are ``spare_i31_dff0`` and ``dff1``. Sign-off therefore pairs a spare flop by its behaviour, and needs no rename.

The timing groups (``--only timing --out build/g1500/so-fix-trial-timing``) passed, 8 checks, with setup +38.3 ps (func SS) and hold +4.4 ps (shift SS). No worst path of any mode and corner touches the trial's nets.

The stage
=========

The stage takes about 45 s at 8 threads, and its checks (route checks and timing at six corners) about 85 s more. Its log gives:

.. code-block:: text

   FIX interrupt registers 12 around (12.964, 134.505), clock leaf clknet_leaf_6_clk_apb
   FIX flops from spare_i31, 7.894 um from the registers
   FIX flop irq_status[6] spare_i31_dff0, clock clknet_leaf_6_clk_apb, scan enable net14937
   FIX flop irq_enable[6] spare_i31_dff1, clock clknet_leaf_6_clk_apb, scan enable net14937
   FIX chain 15: u_apb_regs.shadow\[47\]$_DFFE_PP_ -> spare_i31_dff0 -> spare_i31_dff1 -> u_apb_regs.shadow\[562\]$_DFFE_PP_
   FIX chain 14: u_fill.product_low\[9\]$_DFFE_PP_ -> net16678 -> u_fill.product_low\[8\]$_DFFE_PP_ -> load_slew16695 -> scan_out[14]
   FIX changed nets 45, held 117872
   FIX changed nets routed 45, other nets rerouted 0

``make fix-repeat GRADE=1500`` ran the stage again in a folder of its own, and ``cmp`` found the same DEF.

The 45 changed nets, which the goal ``nets_rerouted`` bounds, are: ``_00059_``, ``clknet_leaf_6_clk_apb``, ``net5809``, ``net14937``, ``net15869``, ``net15870``, ``net15903``, ``net16099``, ``net16100``, ``net16155``, ``net16678``, ``net17104``, ``net25528``, ``spare_i31_high``, ``spare_i31_low``, ``spare_i44_high``, ``spare_i66_high``, ``spare_i66_low``, ``u_apb_regs._0034_``, ``u_apb_regs._0121_``, ``u_apb_regs._0142_``, ``u_apb_regs._0602_``, ``u_apb_regs._0608_``, ``u_apb_regs._0609_``, ``u_fill._0296_``, and the 20 new nets ``u_apb_regs.apb_error_*`` (18 gate outputs and ``status_n``, ``enable_n``).

Failures and fixes
==================

**Scan out of chain 14 driven by one small flop.** The first run moved the ``scan_out[14]`` output buffer's input from the old last flop to the moved one. The moved flop is an ``SDFHx1`` in the fill unit, and its QN then drove the wire to the port alone. In the stage's own timing the path missed func SS by 34.7 ps (QN slew 700 ps). The buffers and inverters that served the port now stay in front of it, driven by the moved flop.

**A shared buffer moved.** The second run walked back from the port to the old last flop's output and moved the first buffer on the way (``load_slew16694``). That buffer also drove the fill unit's logic, so sign-off ``equiv`` failed on 20 registers (``u_fill.axi_araddr[21..39]`` and ``u_fill.product_low[9]``). The walk now stops at the first net that also feeds logic (``net16678``). The moved flop takes its scan input there and drives ``load_slew16695``, which serves the port alone. A net-by-net comparison of the 2.1 and 2.2 netlists then shows exactly the intended pin changes, and ``equiv`` and ``rtl`` pass.

**The CI proof without partners.** ``make rev-equivalence GRADE=1500`` on the 2.2 netlist against the 2.2 RTL ended INCONCLUSIVE after 900 s with 8,575 registers without partner, with the hints of the 2.2 synthesis and with those of the grade's. The 2.2 synthesis against the 2.2 RTL was EQUIVALENT in 41 s, so the hints and the reference were sound. The patch folds the ``IRQ_STATUS`` enable into D, so synthesis names those six flops ``$_DFF_P_`` where the layout has ``$_DFFE_PP_``, and the used spares have names of their own. With both renamed in the proof's copy of the netlist, the job was EQUIVALENT in 41 s. tools/eqcheck/prepare.py now renames them, from the used-spare list's use column and the synthesis's suffixes. Only instance names change, and the proof of a copy with two outputs swapped still ends NOT-EQUIVALENT (``make rev-equivalence-broken``, 288 s).

**Reach after the fix.** The spare check first measured reach over the unused spares only. The fix empties islands 31 and 66 of NAND2, NOR2, AOI22 and OAI22, so 719 to 846 logic cells by the APB registers were then more than 30 um from a free gate of those kinds (worst 46.1 um). Reach is the placement rule of the islands, so the check judges it over every spare (worst 25.2 um, as at release 2.1), and prints the reach of the unused spares for the next fix without judging it.

**Release run without the 2.2 copy.** The first release run from a clean checkout built the layout, but the sign-off command found no build/g1500/design22/design.json, since no target of ``make signoff`` built the 2.2 copy. The release's layout target now includes ``fix-synth``.

Hold of the new and changed paths
=================================

``make fix-paths GRADE=1500`` times the worst path through each changed net in both modes at SS, TT and FF, on the stage's own extraction. Every path is met, and no spare buffer was needed for hold. The least margins:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - least hold of any changed path
     - least hold at the new flops' D
     - least setup
   * - func SS
     - +51.0 ps (``net15870``, psel)
     - +65.7 ps (status), +68.1 ps (enable)
     - +96.8 ps (``scan_out[14]``)
   * - func TT
     - +28.5 ps
     - +39.1 ps, +41.9 ps
     - +208.8 ps
   * - func FF
     - +17.4 ps
     - +23.2 ps, +25.4 ps
     - +270.5 ps
   * - shift SS
     - +10.1 ps (``net15870``)
     - +24.8 ps, +27.1 ps
     - +5,968 ps
   * - shift TT
     - +8.8 ps (``net15870``)
     - +19.3 ps, +22.2 ps
     - +6,191 ps
   * - shift FF
     - +12.7 ps (``net15870``)
     - +18.4 ps, +20.7 ps
     - +6,315 ps

The least hold through ``net15870`` is the existing path from ``apb_psel`` to the ``pslverr`` register, which had +5.3 ps at shift SS in release 2.1. Two more loads on the input buffer made it slower, so it gained. The new flops' D pins take ``psel`` and ``penable`` ahead of any hold buffer, through two spare gates, and keep 18 ps at least, because the spare gates and their wires are slow. The read data register's new input and ``irq`` gained delay, and so only hold margin.

Sign-off
========

``signoff run signoff/fse_1500_fix.toml --record`` at commit 8436246's stage inputs (runs/signoff.csv) gave SIGNOFF PASS, 29 passed, in 2,048 s. The goals were committed before it.

=============================== ====================== ======================
figure                          release 2.1            release 2.2
=============================== ====================== ======================
setup slack (func SS)           +38.3 ps               +38.3 ps
hold slack (shift SS)           +4.5 ps                +3.9 ps
IR drop VDD / VSS               1.252 / 1.203%         1.252 / 1.204%
routed standard cells           19,439 um2             19,439 um2
wire length                     1,427,050 um           1,427,650 um
power (workload, TT)            229.58 mW              229.58 mW
cells added, removed, moved     1,736, 0, 0            0, 0, 0
nets rerouted (goal)            248 (at most 248)      45 (at most 45)
=============================== ====================== ======================

The least hold slack is on the same path as in release 2.1 (``apb_pstrb[1]`` to ``u_apb_regs.shadow[515]``, shift SS), 0.6 ps lower. ``shadow[515]`` is clocked from ``clknet_leaf_6_clk_apb``, whose wire the stage routed again for the two new sinks.

The release run
===============

``make signoff GRADE=1500 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` on a clean checkout of commit 45f3511, with build/ empty and an empty HOME, took 88 minutes 52 seconds:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 336 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fse_1500_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   VT MIX PASS
   clock ss func tied: 246 clock pins held by tie cells, 248 spare flops listed, 2 of them used, 246 to be tied
   clock ss func used spare_i31_dff0/CLK on the APB tree: net clknet_leaf_6_clk_apb from clkbuf_leaf_6_clk_apb BUFx16f_ASAP7_75t_SL, insertion 363.6 ps (early 320.1 ps)
   CLOCKS PASS
   figure idle_pct 2.22 limit 15 pass (idle over full-load standard-cell power, 1.4438 / 64.9563 mW)
   SCAN_SHIFT PASS 16 chains, 3476 cycles
   RESET_X PASS
   handoff-check: PASS (models against flat timing within 8 ps)
   SPARE CHECK PASS

The sign-off figures are those of the record run. The LEF abstract of the run's hand-off is byte-identical to release 2.1's (``cmp`` against the release 2.1 run's ``fse.lef``), and so is the spare list ``fse_spares.tsv``. The first release run, on commit bd2f4a4, built the layout and stopped at the sign-off command for want of the 2.2 copy (above).

Releases 2.1 and 2.0 after the change
=====================================

``make signoff GRADE=1500 RELEASE=2.1 SIGNOFF_ARGS=--release`` ran on the working build at commit f980e66, in which no stage input of releases 2.0 and 2.1 had changed, so no stage ran again. It gave SIGNOFF PASS on fse_1500_spare (30 passed, ``record`` 21 of 21), and every project check passed with the checks of this release: clocks with 248 tied spare clock pins and no used list, idle 2.22% (1.4431 / 64.9556 mW), the scan shift through the release 2.1 chains, reset X, bumps, and the hand-off read-back with the spare check (97 minutes, part of it beside the release 2.0 run). On the same build, the sign-off command of release 2.0 alone, ``signoff run signoff/fse_1500.toml -j 4 --release``, gave SIGNOFF PASS on fse_1500 (30 passed, ``record`` 21 of 21) in 79 minutes. The project checks of release 2.0 were not run again after the change: they read no spare list, and the scripts behave there as before.

Not checked
===========

The contention case of a set and a clear of bit 6 at one edge can't be driven under APB4, so only the equivalence checks cover it. The spare flops' scan path is checked by the scan shift simulation only, since sign-off compares functional mode.
