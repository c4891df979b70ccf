# Kit views for every layout stage

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
