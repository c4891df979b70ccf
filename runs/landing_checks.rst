===================
Landing check times
===================

The landing check is ``.ci/run`` on a clean clone with an empty HOME, which runs ``make ci``. The README gives the time of the present check and its stages. Earlier measurements:

============================================= ========== ======================================================
check                                         time (s)   note
============================================= ========== ======================================================
release 1.0, clean clone of 136e4e7           1,960      a release run shared the machine, and the undecided
                                                         equivalence job took about 11 minutes
release 1.1 stage inputs, clean clone 09eaf95 1,045      alone
mutant proofs 9, 18 and 19 added, 1dff2bc     1,450      alone, the proofs took 225 s
mutant proof 104 added, 7bfc1ec               1,443      alone, the proofs took 294 s (133 s for 104)
release 1.2, clean clone of e8f7e2f           1,688      the release 1.2 run's sign-off shared the machine
release 1.2, clean clone of d149622           1,453      the release run's last project checks shared the
                                                         machine
release 1.2, clean clone of a2ff703           1,624      alone
both grades side by side, clean clone 31de2b5 1,355      the release 2.0 record run's sign-off shared the
                                                         machine
both grades side by side, clean clone f5dd405 1,650      the sign-off runs of releases 1.1 and 1.2 shared
                                                         the machine
spare stage and checks, clean clone f98380e   1,632      the release 2.1 run's project checks and hand-off
                                                         shared the machine
release 2.1 documents, clean clone 024569e    1,599      alone
============================================= ========== ======================================================

The stages of the check at 09eaf95, with the mutant proofs measured at 7bfc1ec:

======================================================== ========
stage                                                    time (s)
======================================================== ========
packages, reference model tests, generated cases check   2
sign-off lock, design, bench, coverage and mutants       340
mutant proofs (measured at 7bfc1ec)                      294
four-state reset simulation                              1
synthesis                                                12
floorplan, power grid, scan swap and placement           31
floorplan, scan and bump checks, sign-off early check    255
clock trees and repair                                   92
detailed routing                                         62
hold ECO at every mode and corner, route checks          205
equivalence proof of the routed netlist                  39
scan shift through every chain                           5
======================================================== ========

The stages of the check on a2ff703, run alone, from the times of the files they wrote:

======================================================== ========
stage                                                    time (s)
======================================================== ========
packages, reference model tests, generated cases check,  393
sign-off lock, design, bench, coverage and mutants
mutant proofs on the release 1.2 RTL                     392
four-state reset simulation and synthesis                13
floorplan, power grid, scan swap and placement           20
floorplan, scan and bump checks, release 1.2 synthesis,  306
sign-off early check
clock trees and repair                                   72
detailed routing                                         64
hold ECO at every mode and corner, route checks          217
fill, release 1.2 revision and its route checks          100
equivalence proof of the revised netlist                 44
scan shift through every chain                           3
======================================================== ========

The stages of the check on 31de2b5, from the times of the files they wrote. The two grades ran side by side from 10:13:30, after the bench, coverage and mutants (350 s) and the mutant proofs (about 230 s):

=================================================== ======== ========
stage, time (s)                                     1.35 GHz 1.5 GHz
=================================================== ======== ========
bench at 666.67 ps                                  none     47
four-state reset simulation and synthesis           25       16
floorplan, power grid, scan swap and placement      24       38
floorplan, pin, scan and bump checks, early check   266      254
clock trees and repair                              96       114
detailed routing                                    61       44
hold ECO at every mode and corner, route checks     175      180
fill, release 1.2 revision and its route checks     81       none
equivalence proof of the last netlist               39       40
scan shift through every chain                      5        7
=================================================== ======== ========

The release 2.1 check at f98380e adds the spare stage and its checks to the 1.5 GHz grade, after the route checks of release 2.0. By the times of the files they wrote, the spare stage took 62 s, its route checks and sign-off timing 68 s, and then side by side the equivalence proof of the 2.1 netlist 35 s, the spare check and its bad inputs 3 s, and the clock check on a floating spare clock pin 475 s. The clock check's one session at SS is the longest step, and the scan shift followed it. The 1.35 GHz grade ended 9 minutes before the 1.5 GHz one.

The release 2.2 check at 67381f3 passed in 2,190 s, on a clean clone with an empty HOME, while the release 2.2 run's project checks and hand-off used the machine for its first 19 minutes. The two grades ran side by side from about 10.5 minutes in, and the 1.35 GHz grade ended 14 minutes before the 1.5 GHz one. In the 1.5 GHz grade, by the times of the files they wrote, the spare stage and its checks took 164 s after the route checks of release 2.0, the fix stage 46 s and its route checks and sign-off timing 71 s. Then side by side: the proof of the 2.2 netlist 55 s, the spare check with the used spares and its bad inputs 4 s, the 2.2 bench on the release 2.1 RTL 59 s, the stage on a changed start under 1 s, and the clock checks on a used flop left tied and on a floating spare clock pin, one session at SS each and run together, 617 s, the longest step. The scan shift of the 2.2 chains followed. The 1.35 GHz outputs were byte-identical to release 1.2's.

The check of releases 1.3 and 2.3 at 53be5e7 passed in 3,460 s beside the two grades' sign-off runs and clock checks. The check at 18f4d1a, after the 1.5 GHz grade's always-on root delay changed, passed in 2,869 s on a clean clone with an empty HOME and the machine to itself. The two grades ran side by side from about 15 minutes in (the process start of the grades' make), after the bench, coverage, mutants and mutant proofs. Its final DEFs and netlists of both grades are byte-identical (``sha256sum``) to the ones the release runs judged at 77582a4.

The check at 024f7b6, after a change of documents only, passed in 2,808 s on a clean clone with an empty HOME and the machine to itself, and its final DEFs and netlists of both grades are again byte-identical (``sha256sum``) to the judged ones.

The check at f7f9762, after a change of documents only, passed in 4,007 s on a clean clone with an empty HOME and the machine to itself, started 3 minutes after the machine was. The judged layouts were no longer on the machine, so its outputs were not compared with them; its stages were not timed, and the 20 minutes over the check at 024f7b6 are not explained. Its final DEFs and netlists, for later checks to compare against (``sha256sum``):

==================================== ================================================================
file                                 sha256
==================================== ================================================================
1.35 GHz ``fse_final.def``           693607f0269b7a2b6356ff36f3b71a60fc598a989209518f66b75fd8c36a4986
1.35 GHz ``fse_final.v``             8a021eac868c40fae4b070da7771d7ecfe52c67f10c2de78b4329a17e7b0853f
1.5 GHz ``fse_spare.def``            c20576a012b130ff56e1afc854b7664e5e22ebe99299271acbc2eccecc7db5e8
1.5 GHz ``fse_spare.v``              0d572f4e8c78f36295d71c5b9adae461d2fa771548bab69e0082afe9cafc36f6
==================================== ================================================================
