==========================
First whole sign-off run
==========================

The first routed layout (commit 1c23d75 with the bench of e344aac, ``signoff run signoff/fse.toml -j 8``) reached GDS with a clean router (0 violations, 0 overflow after one extra global route round), and sign-off passed lock, design, bench, coverage, mutants, size, equivalence, RTL, placement, macros, grid, routing, power, DRC, LVS, corners, parasitics, clocks, constrained and exceptions. It failed these items:

.. code-block:: text

   fail gatesim  final/test=gaze,seed=2 | BENCH FAIL ... test used 3 of the case's 4 frames
   fail structure constant_output | 12 constant outputs not listed: axi_arburst[0], ...
   fail structure unread_input | 5 unread inputs not listed: apb_paddr[0], apb_paddr[1], apb_pprot[0], ...
   fail crossings unlisted/func | 2077 crossings with no [[crossing]] entry
   fail ir       drop/VDD | 6.4623 % (at most 2), 45.2 mV at clkbuf_leaf_303__5466_
   fail ir       drop/VSS | 6.484 % (at most 2), 45.4 mV at g_bank[5].u_bank.u_sram.u_macro
   fail slack    setup/func/SS | -0.057081 ns, g_bank[1].u_bank.write_late to ...u_macro/addr_in[5]; 13 of 45014 endpoints
   fail slack    removal/shift/FF | -0.026732 ns, rst_core_n to u_fill.u_port_reset.stage_n[1]/RESETN
   fail slack    hold/shift/FF | -0.024464 ns, u_cfg_cdc.held[38] to u_cfg_cdc.active[38]; 572 of 45014 endpoints
   fail electrical slew/func/SS | 32 pins over; worst eco_hold19744/A 0.4638 ns (at most 0.32)
   fail sdc      input_delay/func | scan_in[0] ...: no [[timing.port]] gives input_ns
   error record  run | runs/signoff.csv has no row for fse

Main figures of that run: 67,888 synthesized cells, 61.7% utilization, setup slack -57 ps (func, SS), hold slack +5 ps in func at FF and -27 ps in shift, clock latency 324 ps, clock skew 52 ps, clock-pin slew 24.8 ps, 195 mW in the workload window (148 mW of it in the macros), IR drop 6.5%, wire length 1.08 m.

The gaze failure in gate simulation came from the bench's cases being extended while the run was going, so the netlist run read a newer case file than the one the bench was built against. The structure items are the AXI attributes that the specification fixes and the APB inputs it ignores, now listed under ``[[allow]]`` with their reasons. The crossings are now listed by scheme. The check then found that ``frame_busy``, a decode of the state register, fed its APB synchronizer through logic that can glitch, so it is registered in the core domain. The scan ports got function-mode budgets against the core clock. In shift mode the test controller holds the resets released, which removes the removal checks on the port reset synchronizers. The setup miss at the bank SRAM address, the shift hold at the configuration crossing, the slew on the hold ECO's buffer chains and the IR drop are the next layout work.
