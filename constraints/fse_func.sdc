# Functional mode at 1.35 GHz

# Test control
# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_mode]
# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/fse_clocks_1350.sdc
source constraints/fse_func_base.sdc
