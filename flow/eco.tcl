# Timing ECO on the routed database, one sign-off mode a session
# With both corners loaded, the router's repair works on extracted wires: setup at SS, hold at FF
# and the slew and capacitance limits. Sessions of one corner each, as sign-off times them, then
# give every end still short of hold a chain of small buffers right at its pin, sized from its slack.

source flow/settings.tcl
set eco_mode $::env(FSE_ECO_MODE)
set eco_corner $::env(FSE_ECO_CORNER)
if {$eco_corner eq "both"} {
    source flow/corners.tcl
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lef $macro_lefs { read_lef $lef }
    set corner $eco_corner
    source flow/corner_libs.tcl
}
if {$eco_mode eq "func" && $eco_corner eq "both"} {
    read_db $build/route/fse_route.odb
} else {
    read_db $build/eco/fse_eco.odb
}
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $eco_mode]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_extraction_rules_file $platform/rcx_patterns.rules
# Without -for_timing the extraction only checks the nets and the timer keeps no wires.
set extract_args [list -ext_model_file $platform/rcx_patterns.rules -exact]
extract_parasitics -for_timing {*}$extract_args
set report_dir $build/eco/${eco_mode}_${eco_corner}_before
file mkdir $report_dir
source flow/timing_report.tcl

# Repair on extracted wires
# Margins of 5 ps cover the few picoseconds between this timer and sign-off's.
if {$eco_corner eq "both"} {
    repair_routed_timing -setup_margin 5 -hold_margin 5 -extract_args $extract_args
}

# Ends that the repair left short, worst corner first
set hold_margin 3.0
set buffer_delay 8.0
set hold_buffer BUFx2_ASAP7_75t_L
set short {}
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    with_output_to_variable text {
        report_checks -path_group [list $group] -path_delay min -format end -group_path_count 100000 -endpoint_path_count 1
    }
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin required arrival slack]} {
            if {$slack < $hold_margin} { dict set short $pin $slack }
        }
    }
}
puts "ECO $eco_mode $eco_corner: [dict size $short] ends under $hold_margin ps of hold slack"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added 0
if {[dict size $short]} {
    global_route -start_incremental
    dict for {pin slack} $short {
        set stages [expr {int(ceil(($hold_margin - $slack) / $buffer_delay))}]
        # An output port takes its chain behind the driver of its net.
        set port [get_ports -quiet $pin]
        if {[llength $port]} {
            set net [get_nets -of_objects $port]
            set driver [get_pins -of_objects $net -filter "direction == output"]
            set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
            lassign [$inst getLocation] x y
        } else {
            # At the pin itself: a macro's origin can lie 80 um from its pins.
            set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
            lassign [[$inst findITerm [get_name [get_pins $pin]]] getAvgXY] found x y
            if {!$found} { lassign [$inst getLocation] x y }
        }
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        for {set stage 0} {$stage < $stages} {incr stage} {
            if {[llength $port]} {
                insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects $port] \
                    -location $location -buffer_name eco_hold -net_name eco_hold
            } else {
                insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] \
                    -location $location -buffer_name eco_hold -net_name eco_hold
            }
            incr added
        }
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $build/eco/${eco_mode}_${eco_corner}_drc.rpt -verbose 1
}
puts "ECO $eco_mode $eco_corner: $added hold buffers"

write_db $build/eco/fse_eco.odb
