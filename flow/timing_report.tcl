# Setup and hold by clock and by path group, into $report_dir/timing.txt and the log

proc endpoint_slacks {group side} {
    with_output_to_variable text {
        report_checks -path_group [list $group] -path_delay $side -format end -group_path_count 100000 -endpoint_path_count 1
    }
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> required arrival slack]} {
            lappend slacks $slack
        }
    }
    return $slacks
}

set table [open $report_dir/timing.txt w]
puts $table [format "%-14s %-5s %10s %12s %9s %9s" group check wns_ps tns_ps failing endpoints]
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    foreach side {max min} check {setup hold} {
        set slacks [endpoint_slacks $group $side]
        if {![llength $slacks]} continue
        set worst [tcl::mathfunc::min {*}$slacks]
        set total 0.0
        set failing 0
        foreach slack $slacks {
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        set row [format "%-14s %-5s %10.1f %12.1f %9d %9d" $group $check $worst $total $failing [llength $slacks]]
        puts $table $row
        puts "TIMING $row"
    }
}
close $table

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/hold_paths.txt
report_tns -digits 1
report_wns -digits 1
