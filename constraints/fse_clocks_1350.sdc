# Core period and setup uncertainties at 1.35 GHz (ps)
# Each uncertainty is 3% of its clock's period, and crossings are bounded to one core period.
set core_period 740.74
set core_setup 22.2
set half_setup 44.4
set quarter_setup 88.9
set crossing_bound 740
