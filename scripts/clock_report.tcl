# Clock insertion, skew, crossing skew and clock-pin slew at one corner in one mode

set def $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set report_path $::env(CLOCK_REPORT)
set parasitics $::env(CLOCK_PARASITICS)
set ideal [expr {[info exists ::env(CLOCK_IDEAL)] && $::env(CLOCK_IDEAL) eq "1"}]

# Kit views at the corner
set ::env(FSE_BUILD) [file dirname $report_path]
if {![info exists ::env(FSE_THREADS)]} { set ::env(FSE_THREADS) 1 }
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
set corner_name [dict get {ss SS ff FF tt TT} $corner]
foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach vt {LVT SLVT RVT} {
        # The kit ships two SIMPLE RVT views at FF; the older one matches the other groups.
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_*.lib*]] 0]
    }
}
# The SRAMs have one typical view, used at every corner.
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_def $def

# Constraints of the mode
if {!$ideal} { set ::clock_tree_built 1 }
read_sdc constraints/fse_$mode.sdc
if {!$ideal} { set_propagated_clock [all_clocks] }
# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, which would leave
# every gated sink of the shift mode without an arrival. The test controls are left free here instead,
# so the trees are timed as built. Only clock arrivals and slews are read in this session.
if {$mode eq "shift"} { unset_case_analysis [get_ports {scan_mode scan_en}] }

# Parasitics
switch -glob -- $parasitics {
    estimate {
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    extract {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    }
    *.spef { read_spef $parasitics }
    default { error "CLOCK_PARASITICS must be estimate, extract or a SPEF file, not '$parasitics'" }
}
sta::worst_slack_cmd max

set report [open $report_path w]
puts $report "session corner $corner mode $mode def $def parasitics $parasitics clocks [expr {$ideal ? "ideal" : "propagated"}]"

# Sinks of the trees
# Register clock pins and SRAM clock pins; clock gates are nodes of the tree, not sinks.
proc drives_clock {inst} {
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $out]} { return 1 }
    }
    return 0
}

set sinks {}
foreach pin [all_registers -clock_pins] {
    if {![drives_clock [$pin instance]]} { dict set sinks [get_full_name $pin] 1 }
}

# Walk each tree from its port
# The domain changes at a root gate: clk_core splits into the always-on part and the gated datapath.
set domain_of {}
set tree_pins {}
set other_loads 0
proc walk {nets domain} {
    upvar #0 domain_of domain_of tree_pins tree_pins sinks sinks other_loads other_loads
    if {![llength $nets]} return
    foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $tree_pins $name]} continue
        dict set tree_pins $name $load
        if {[dict exists $sinks $name]} {
            dict set domain_of $name $domain
            continue
        }
        set inst [$load instance]
        set next $domain
        if {[regexp {u_gate_(core|half|quarter).u_icg$} [get_full_name $inst] -> root]} {
            set next [dict get {core core_gated half half quarter quarter} $root]
        }
        set passed 0
        foreach out [get_pins -of_objects $inst -filter "direction == output"] {
            if {![sta::is_clock $out]} continue
            set passed 1
            dict set tree_pins [get_full_name $out] $out
            walk [get_nets -quiet -of_objects $out] $next
        }
        if {!$passed} { incr other_loads }
    }
}
walk [get_nets clk_core] core_always_on
walk [get_nets clk_apb] apb

# Insertion delay and skew by domain
# Insertion is the late arrival of the rising clock at each sink, from the clock port.
# Skew within a domain is the spread of those arrivals.
puts $report "\[insertion\]"
set unreached [expr {[dict size $sinks] - [dict size $domain_of]}]
puts $report "sinks [dict size $sinks] reached [dict size $domain_of] unreached $unreached other_loads $other_loads"
foreach domain {core_always_on core_gated half quarter apb} {
    set count 0
    set latest -1e30
    set earliest 1e30
    set earliest_early 1e30
    foreach {name domain_name} $domain_of {
        if {$domain_name ne $domain} continue
        set vertex [lindex [[dict get $tree_pins $name] vertices] 0]
        set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        if {$late eq "NULL" || $early eq "NULL"} {
            puts $report "no_arrival $name"
            continue
        }
        set late [expr {[$late arrival] * 1e12}]
        set early [expr {[$early arrival] * 1e12}]
        incr count
        if {$late > $latest} { set latest $late; set latest_pin $name }
        if {$late < $earliest} { set earliest $late; set earliest_pin $name }
        if {$early < $earliest_early} { set earliest_early $early }
    }
    if {!$count} {
        puts $report "domain $domain sinks 0"
        continue
    }
    puts $report [format "domain %s sinks %d insertion_max_ps %.1f insertion_min_ps %.1f early_min_ps %.1f skew_ps %.1f latest %s earliest %s" \
        $domain $count $latest $earliest $earliest_early [expr {$latest - $earliest}] $latest_pin $earliest_pin]
}

# Crossings between core and the divided clocks
# Each path's capture clock arrival, with the reconvergence credit, less its launch clock arrival.
puts $report "\[crossings\]"
set clock_names [lmap clock [all_clocks] { get_name $clock }]
foreach {launch capture} {clk_core clk_half clk_half clk_core clk_core clk_quarter clk_quarter clk_core} {
    if {$launch ni $clock_names || $capture ni $clock_names} {
        puts $report "crossing $launch $capture absent"
        continue
    }
    foreach side {max min} {
        # The command is built as a list because with_output_to_variable runs it outside this scope.
        with_output_to_variable text [list report_checks -from [get_clocks $launch] -to [get_clocks $capture] \
            -path_delay $side -group_path_count 1000000 -endpoint_path_count 2 -format full -digits 3]
        set paths 0
        set port_paths 0
        set worst 0.0
        set worst_path "none"
        foreach block [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
            regexp {^\s*(\S+)} $block -> start
            regexp {Endpoint:\s*(\S+)} $block -> end
            # Only register to register paths count; a port's budget is judged by sign-off.
            if {[regexp {\((input|output) port } $block]} {
                incr port_paths
                continue
            }
            set delays [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \((?:propagated|ideal)\)} $block]
            if {[llength $delays] != 4} {
                puts $report "unparsed $launch $capture $side $start $end"
                continue
            }
            set pessimism 0.0
            regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $block -> pessimism
            set skew [expr {[lindex $delays 3] + $pessimism - [lindex $delays 1]}]
            incr paths
            if {abs($skew) > abs($worst) || $worst_path eq "none"} {
                set worst $skew
                set worst_path "$start $end"
            }
        }
        puts $report [format "crossing %s %s %s paths %d port_paths %d worst_skew_ps %.1f path %s" \
            $launch $capture $side $paths $port_paths $worst $worst_path]
    }
}

# Clock-pin slew
# Judged only where the SDC sets a clock-path max transition.
puts $report "\[slew\]"
set written [file rootname $report_path].sdc
write_sdc -no_timestamp $written
set limit ""
set sdc_file [open $written]
foreach line [split [read $sdc_file] \n] {
    if {[regexp {^set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s+.*-clock_path} $line -> value]
        || [regexp {^set_max_transition\s+-clock_path\s+([0-9.]+)} $line -> value]} {
        if {$limit eq "" || $value < $limit} { set limit $value }
    }
}
close $sdc_file
set worst -1
set worst_pin none
set over 0
foreach {name pin} $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew; set worst_pin $name }
    if {$limit ne "" && $slew > $limit} { incr over }
}
puts $report [format "slew pins %d worst_ps %.1f pin %s limit_ps %s over %d" \
    [dict size $tree_pins] $worst $worst_pin [expr {$limit eq "" ? "none" : $limit}] $over]
puts $report "\[end\]"
close $report
