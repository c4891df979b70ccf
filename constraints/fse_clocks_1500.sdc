# Core period and setup uncertainties at 1.5 GHz (ps)
# Each uncertainty is 3% of its clock's period, and crossings are bounded to one core period.
set core_period 666.67
set core_setup 20.0
set half_setup 40.0
set quarter_setup 80.0
set crossing_bound 666
