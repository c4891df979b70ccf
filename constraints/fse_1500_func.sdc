# Functional mode at 1.5 GHz

# Test control
# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_mode]
# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/fse_clocks_1500.sdc
source constraints/fse_func_base.sdc
