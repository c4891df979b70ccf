# Timing of the routed database in one sign-off mode at one corner, on extracted wires
# Generated clocks take their latency from this corner alone, as in sign-off.

source flow/settings.tcl
set mode $::env(FSE_MODE)
set corner $::env(FSE_CORNER)
set stage $::env(FSE_STAGE)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
source flow/corner_libs.tcl
read_db $build/$stage/fse_$stage.odb

set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
source $platform/setRC.tcl
# Without -for_timing the extraction only checks the nets and the timer keeps no wires.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules -exact

set report_dir $build/$stage/${mode}_$corner
file mkdir $report_dir
source flow/timing_report.tcl
report_clock_skew > $report_dir/skew.txt
report_clock_skew -hold >> $report_dir/skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

# Slack and unconstrained endpoints, for the route check
set file [open $report_dir/checks.txt w]
foreach side {max min} key {route_setup_slack route_hold_slack} {
    set cases {}
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} continue
        foreach slack [endpoint_slacks $group $side] {
            if {$slack < 0} { lappend cases "$group:$slack" }
        }
    }
    puts $file "$key [llength $cases] ${mode}_$corner [lrange [lsort -real -index 0 [lmap case $cases {list [lindex [split $case :] end] $case}]] 0 2]"
}
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set cases [regexp -all -inline -line {^\s+\S+$} $text]
puts $file "route_unconstrained [llength $cases] ${mode}_$corner [lrange $cases 0 4]"
close $file
puts [read [open $report_dir/checks.txt]]
