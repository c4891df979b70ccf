===========================
First passing sign-off run
===========================

After the first whole run failed (runs: signoff_first), four changes went in: the flow's extraction now reaches the timer (``extract_parasitics -for_timing``), so the ECO and corner timing see the wires that sign-off sees; the hold ECO places its buffer chains at the endpoint pins instead of the macro origin; the APB clock root gets a delay chain sized until the held configuration set's clock meets the active set's, which closes shift-mode hold on that crossing; and the power grid was rebuilt with M8 and M9 straps at a 5.4 um pitch, M7 straps at 8.64 um and feed points under a 48.6 um bump array per rail.

The layout of commit 07bb89f (``make layout THREADS=8``, then ``signoff run signoff/fse.toml -j 8 --record``) gave SIGNOFF PASS, 28 checks passed and the rest not applicable.

======================================= ================ ================
figure                                  first whole run  this run
======================================= ================ ================
setup slack, func SS                    -57.1 ps         +63.8 ps
hold slack, func FF                     +5.0 ps          +7.8 ps
hold slack, shift FF                    -24.5 ps         +7.8 ps
slew over the limit                     32 pins          0
IR drop, worst rail                     6.48%            1.42%
router violations, DRC                  0, 0             0, 0
synthesized cells                       67,888           67,909
placed cells (with tree, repair, ECO)   83,875           83,519
utilization                             61.7%            61.6%
power in the workload window            195.3 mW         194.8 mW
clock latency, skew at port registers   324 ps, 52 ps    346 ps, 52 ps
======================================= ================ ================

The project's own checks on the same layout: SLVT is 5.04% of the cells (``make own-vt``), and standard-cell power in blanking is 1.17 mW against 42.03 mW at full load, 2.79% (``make own-power``, TT, the workload run's active and blanking windows). The clock report (``make own-clocks``) passes insertion and skew within each domain at SS and FF in both modes (core 254 ps always-on and 229 ps gated, half 182 ps, quarter 182 ps, apb 334 ps at SS, worst domain skew 29 ps), and fails skew on the crossings at SS: 107.6 ps from always-on core registers to clk_half, 83.5 ps from clk_half to the core, 76.1 ps from core to clk_quarter and 88.1 ps back, against 60 ps. At FF every crossing is within 60 ps. The divided trees are 47 to 72 ps shorter than the core trees, so the fix is a delay at the half and quarter roots up to the core insertion, followed by the usual hold repair. That miss is listed in signoff/pending.

Later finding: the clock report and the power script of this run timed the layout without wires, because an extraction in OpenROAD reaches the timer only through a SPEF (runs: clock_trees). With the wires read back, the clock report passes on this layout: the worst crossing is 55.5 ps (core to quarter, SS) and the core insertion 348.7 ps. The power figures above were not measured again with wires.
