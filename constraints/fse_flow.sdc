# Functional clocks for placement and repair, with scan_mode and scan_en left free
# so that repair sees the scan shift hops and clock gates with a live test enable.
source constraints/fse_clocks_1350.sdc
source constraints/fse_func_base.sdc
