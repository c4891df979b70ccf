# Setup slack of every endpoint by launch and capture clock, at SS in one mode

set def $::env(RESCALE_DEF)
set spef $::env(RESCALE_SPEF)
set sdc $::env(RESCALE_SDC)
set table_path $::env(RESCALE_TABLE)

# Kit views at SS
set ::env(FSE_BUILD) [file dirname $table_path]
source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
set corner ss
source flow/corner_libs.tcl
read_def $def

# Parasitics and constraints
# The SPEF is read before the SDC, so that the port delays' reference pins are chosen on extracted
# wires, and again after it, because the timer keeps the reduced models of the first read and the
# SDC's port loads would not reach them. Sign-off reads it the same way.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

file delete [file rootname $table_path]_paths.txt
set table [open $table_path w]
puts $table "session\tdef\t$def\tspef\t$spef\tsdc\t$sdc"

set clock_names [lmap clock [all_clocks] { get_name $clock }]

# Unclocked inputs
# Ports with no input delay start only the paths that a set_max_delay bounds (frame sync, resets).
write_sdc -no_timestamp [file rootname $table_path].sdc
set delayed {}
set sdc_file [open [file rootname $table_path].sdc]
foreach line [split [read $sdc_file] \n] {
    if {[regexp {^set_input_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} { dict set delayed $port 1 }
}
close $sdc_file
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 }
}
set unclocked {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![dict exists $delayed $name] && ![dict exists $clock_ports $name]} { lappend unclocked $port }
}
puts $table "unclocked\t[join [lsort [lmap port $unclocked { get_full_name $port }]] { }]"

# One row per endpoint and pair
# The launch set is a clock, with the ports constrained to it, or the unclocked inputs.
set path_limit 100000
# The launch edge is read from the data path's tag ("index scene edge clock clock_edge ..."), since
# the path end gives only the capture edge.
proc write_ends {table launch capture ends} {
    upvar #0 path_limit path_limit
    if {[llength $ends] >= $path_limit} { error "$launch to $capture: $path_limit paths or more, the list may be cut" }
    foreach end $ends {
        set endpoint [get_full_name [get_property $end endpoint]]
        if {![regexp {^\d+ \S+ \S+ (\S+)(?: ([\^v]) )?} [[$end path] tag] -> start_clock launch_edge]} {
            error "$endpoint: unread path tag '[[$end path] tag]'"
        }
        if {$launch_edge eq ""} { set launch_edge none }
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} { error "$endpoint: no capture clock edge" }
        puts $table [format "end\t%s\t%s\t%s\t%.3f\t%s\t%s\t%s\t%s\t%s\t%.3f\t%d\t%s" $launch $capture \
            $endpoint [expr {[$end slack] * 1e12}] [get_full_name [get_property $end startpoint]] \
            $start_clock $launch_edge [get_name [$edge clock]] [$edge transition] [expr {[$edge time] * 1e12}] \
            [$end is_path_delay] [$end check_role]]
    }
}

set launches {}
foreach name $clock_names { lappend launches $name [get_clocks $name] }
if {[llength $unclocked]} { lappend launches unclocked $unclocked }
foreach {launch from} $launches {
    foreach capture $clock_names {
        set started [clock milliseconds]
        set ends [find_timing_paths -from $from -to [get_clocks $capture] -path_delay max \
            -group_path_count $path_limit -endpoint_path_count 1]
        write_ends $table $launch $capture $ends
        if {[llength $ends]} {
            report_checks -from $from -to [get_clocks $capture] -path_delay max -format full_clock_expanded \
                -digits 2 >> [file rootname $table_path]_paths.txt
        }
        puts [format "pair %s %s endpoints %d in %.1f s" $launch $capture [llength $ends] \
            [expr {([clock milliseconds] - $started) / 1000.0}]]
    }
}

# Every endpoint over all pairs, for the cover check
set ends [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1]
write_ends $table all all $ends
puts $table [format "worst\t%.3f" [expr {[sta::worst_slack_cmd max] * 1e12}]]

# Clock waveforms as timed
foreach clock [all_clocks] {
    lassign [$clock waveform] rise fall
    puts $table [format "clock\t%s\t%.4f\t%.4f\t%.4f" [get_name $clock] [expr {[$clock period] * 1e12}] \
        [expr {$rise * 1e12}] [expr {$fall * 1e12}]]
}
puts $table "done"
close $table
