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
release 1.2, clean clone of a2ff703           1,624      alone (README, Building and testing)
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
