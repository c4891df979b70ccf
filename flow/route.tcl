# Global and detailed routing

source flow/settings.tcl
source flow/corners.tcl
read_db $build/cts/fse_cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set block [ord::get_db_block]

# Clock tree nets
# Every net of the tree above the register leaves gets double spacing on M5 to M7.
# The leaves stay on the signal layers, because 12,000 clock pins on M1 need the short way down.
# Double width is left out: the router wrote such wires as taper, without the rule's spacing
# either (DRT-9973).
set_routing_layers -signal $signal_layers -clock M5-M7
create_ndr -name clock_double -spacing *2
set tree_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master isSequential]} { set leaf 1; break }
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_double -net [$net getName]
        incr tree_nets
    }
}
puts "ROUTE double spacing on $tree_nets clock tree nets"

# Global routing
set report_dir $build/route
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
file mkdir $report_dir/global
set report_dir $build/route/global
source flow/timing_report.tcl
set report_dir $build/route

# Detailed routing
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
check_wiring

write_db $build/route/fse_route.odb
