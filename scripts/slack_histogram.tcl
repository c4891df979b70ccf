# Setup slack of every endpoint by path group, counted in bins, for the database of one stage
# Placement is timed on estimated wires with ideal clocks in the flow constraints, a routed stage
# on extracted wires with the func constraints at SS, as the flow reports them.

source flow/settings.tcl
set stage $::env(HISTOGRAM_STAGE)
set out $::env(HISTOGRAM_OUT)
source flow/read_kit.tcl
if {$stage eq "place"} {
    read_db $build/place/fse_place.odb
    read_sdc $flow_sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    read_db $build/$stage/fse_$stage.odb
    set ::clock_tree_built 1
    read_sdc [dict get $mode_sdc func]
    source $platform/setRC.tcl
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules -exact
}

set report_dir [file dirname $out]
source flow/timing_report.tcl
set bounds {0 10 25 50 100}
set file [open $out w]
puts $file [format "%-14s %9s %8s %8s %8s %8s %8s %8s" group endpoints "<0" 0-10 10-25 25-50 50-100 ">=100"]
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set slacks [endpoint_slacks $group max]
    if {![llength $slacks]} continue
    set counts {0 0 0 0 0 0}
    foreach slack $slacks {
        set bin 0
        foreach bound $bounds {
            if {$slack < $bound} break
            incr bin
        }
        lset counts $bin [expr {[lindex $counts $bin] + 1}]
    }
    puts $file [format "%-14s %9d %8d %8d %8d %8d %8d %8d" $group [llength $slacks] {*}$counts]
}
close $file
puts [read [open $out]]
