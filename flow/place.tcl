# Placement

source flow/settings.tcl
source flow/read_kit.tcl
read_db $build/scan/fse_scan.odb
read_sdc $flow_sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains
source flow/scan_stitch.tcl

# Port buffers, electrical repair and setup repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin

# Legalization
detailed_placement
check_placement -verbose

# Reports at SS in the flow constraints
estimate_parasitics -placement
set report_dir $build/place
source flow/timing_report.tcl
report_design_area

# Vt mix of the logic cells (taps and macros aside)
set flavours {L 0 SL 0 R 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
}
set logic [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "VT cells %d, LVT %.1f%%, SLVT %.1f%%, RVT %.1f%%" $logic \
    [expr {100.0 * [dict get $flavours L] / $logic}] [expr {100.0 * [dict get $flavours SL] / $logic}] \
    [expr {100.0 * [dict get $flavours R] / $logic}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

write_db $build/place/fse_place.odb
write_def $build/place/fse_place.def
