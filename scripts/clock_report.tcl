# Clock insertion, skew, crossing skew and clock-pin slew at one corner in one mode

set def $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set report_path $::env(CLOCK_REPORT)
set parasitics $::env(CLOCK_PARASITICS)
set ideal [expr {[info exists ::env(CLOCK_IDEAL)] && $::env(CLOCK_IDEAL) eq "1"}]
set core_paths_per_endpoint 1000
if {[info exists ::env(CLOCK_CORE_PATHS)]} { set core_paths_per_endpoint $::env(CLOCK_CORE_PATHS) }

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
read_sdc [dict get $mode_sdc $mode]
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
        # Extraction alone leaves the timer without wires: they reach it only through a SPEF.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        set spef [file rootname $report_path].spef
        write_spef $spef
        read_spef $spef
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
    if {![drives_clock [$pin instance]]} { dict set sinks [get_full_name $pin] $pin }
}

# Walk each tree from its port
# The domain changes at a root gate: clk_core splits into the always-on part and the gated datapath.
# Levels count the cells between a sink and its domain's root, which is the root gate's output for
# the gated domains and the port for the always-on core and APB.
set domain_of {}
set tree_pins {}
set tree_cells {}
set levels_of {}
set root_gates {}
set clock_pin_of {}
set other_loads 0
proc walk {nets domain from_port from_root path} {
    upvar #0 domain_of domain_of tree_pins tree_pins sinks sinks other_loads other_loads
    upvar #0 tree_cells tree_cells levels_of levels_of root_gates root_gates clock_pin_of clock_pin_of
    if {![llength $nets]} return
    foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $tree_pins $name]} continue
        dict set tree_pins $name $load
        dict set clock_pin_of [get_full_name [$load instance]] $load
        if {[dict exists $sinks $name]} {
            dict set domain_of $name $domain
            dict set levels_of $name [list $from_port $from_root]
            continue
        }
        set inst [$load instance]
        set inst_name [get_full_name $inst]
        set next $domain
        set next_root [expr {$from_root + 1}]
        if {[regexp {u_gate_(core|half|quarter).u_icg$} $inst_name -> root]} {
            set next [dict get {core core_gated half half quarter quarter} $root]
            set next_root 0
            dict set root_gates $root [list $inst $path]
        }
        set passed 0
        foreach out [get_pins -of_objects $inst -filter "direction == output"] {
            if {![sta::is_clock $out]} continue
            set passed 1
            dict set tree_pins [get_full_name $out] $out
            dict set tree_cells $inst_name [list $domain [[$inst liberty_cell] name]]
            walk [get_nets -quiet -of_objects $out] $next [expr {$from_port + 1}] $next_root \
                [concat $path [list $inst_name]]
        }
        if {!$passed} { incr other_loads }
    }
}
walk [get_nets clk_core] core_always_on 0 0 {}
walk [get_nets clk_apb] apb 0 0 {}

# Insertion delay and skew by domain
# Insertion is the late arrival of the rising clock at each sink, from the clock port.
# Skew within a domain is the spread of those arrivals.
# Tied sinks
# A clock pin that no tree reaches but a tie cell holds is counted apart (the spare flops).
proc tie_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { return "" }
    set cell [[lindex $drivers 0] instance]
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        set port [$out liberty_port]
        if {$port eq "NULL" || [$port function] ni {0 1}} { return "" }
    }
    return [get_full_name $cell]
}
set tied {}
dict for {name pin} $sinks {
    if {[dict exists $domain_of $name]} continue
    set driver [tie_driver $pin]
    if {$driver ne ""} { dict set tied $name $driver }
}

puts $report "\[insertion\]"
set unreached [expr {[dict size $sinks] - [dict size $domain_of] - [dict size $tied]}]
puts $report "sinks [dict size $sinks] reached [dict size $domain_of] unreached $unreached other_loads $other_loads tied [dict size $tied]"
dict for {name driver} $tied { puts $report "tied $name $driver" }

# Used spare flops
# Each clock pin with its state, the net and driver that reach it, and its arrival when reached.
if {[info exists ::env(CLOCK_USED)]} {
    foreach inst_name $::env(CLOCK_USED) {
        set inst [get_cells -quiet $inst_name]
        set name ""
        if {$inst ne ""} {
            foreach pin [get_pins -of_objects $inst] {
                if {[dict exists $sinks [get_full_name $pin]]} { set name [get_full_name $pin] }
            }
        }
        if {$name eq ""} {
            puts $report "used $inst_name pin none state [expr {$inst eq "" ? "absent" : "no_clock_pin"}]"
            continue
        }
        set pin [dict get $sinks $name]
        set net [get_nets -quiet -of_objects $pin]
        set driver none
        set master none
        if {$net ne ""} {
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $drivers] == 1} {
                set driver [get_full_name [[lindex $drivers 0] instance]]
                set master [[[lindex $drivers 0] instance] liberty_cell]
                set master [expr {$master eq "NULL" ? "none" : [$master name]}]
            } elseif {[llength [get_ports -quiet -of_objects $net]]} {
                set driver port
            }
            set net [get_full_name $net]
        } else {
            set net none
        }
        if {[dict exists $domain_of $name]} {
            set state reached
        } elseif {[dict exists $tied $name]} {
            set state tied
        } else {
            set state unreached
        }
        set line "used $inst_name pin $name state $state net $net driver $driver cell $master"
        if {$state eq "reached"} {
            set vertex [lindex [$pin vertices] 0]
            set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
            set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
            append line " domain [dict get $domain_of $name]"
            if {$late ne "NULL" && $early ne "NULL"} {
                append line [format " insertion_ps %.1f early_ps %.1f" \
                    [expr {[$late arrival] * 1e12}] [expr {[$early arrival] * 1e12}]]
            }
        }
        puts $report $line
    }
}

set cells_of {}
# The core domain is also taken whole, over its always-on and gated parts together.
foreach {domain parts} {core_always_on core_always_on core_gated core_gated core {core_always_on core_gated}
                        half half quarter quarter apb apb} {
    set count 0
    set total 0.0
    set latest -1e30
    set earliest 1e30
    set earliest_early 1e30
    foreach {name domain_name} $domain_of {
        if {$domain_name ni $parts} continue
        set pin [dict get $tree_pins $name]
        set vertex [lindex [$pin vertices] 0]
        set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        if {$late eq "NULL" || $early eq "NULL"} {
            puts $report "no_arrival $name"
            continue
        }
        set late [expr {[$late arrival] * 1e12}]
        set early [expr {[$early arrival] * 1e12}]
        if {$domain eq $parts} { dict lappend cells_of $domain [$pin instance] }
        incr count
        set total [expr {$total + $late}]
        if {$late > $latest} { set latest $late; set latest_pin $name }
        if {$late < $earliest} { set earliest $late; set earliest_pin $name }
        if {$early < $earliest_early} { set earliest_early $early }
    }
    if {!$count} {
        puts $report "domain $domain sinks 0"
        continue
    }
    puts $report [format "domain %s sinks %d insertion_max_ps %.1f insertion_min_ps %.1f insertion_mean_ps %.1f %s" \
        $domain $count $latest $earliest [expr {$total / $count}] \
        [format "early_min_ps %.1f skew_ps %.1f latest %s earliest %s" \
            $earliest_early [expr {$latest - $earliest}] $latest_pin $earliest_pin]]
}

# Tree structure
# Root gates with the shared trunk above them, root delays, levels and cells of each domain.
puts $report "\[tree\]"
proc location {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { return "x_um none y_um none" }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    format "x_um %.3f y_um %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}
set trunk_cells {}
foreach root {core half quarter} {
    if {![dict exists $root_gates $root]} {
        puts $report "root $root absent"
        continue
    }
    lassign [dict get $root_gates $root] inst path
    set name [get_full_name $inst]
    set clock_pin [get_pins -of_objects $inst -filter "name == CLK"]
    set path_end [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
    set arrival none
    if {$path_end ne "NULL"} { set arrival [format %.1f [expr {[$path_end arrival] * 1e12}]] }
    puts $report "root $root $name [[$inst liberty_cell] name] [location $name] clock_arrival_ps $arrival trunk_cells [llength $path]"
    if {$root eq "core"} { set trunk_cells $path }
    if {$path ne $trunk_cells} { puts $report "trunk_split $root [join $path ,]" }
}
set stage 0
foreach name $trunk_cells {
    incr stage
    puts $report "trunk $stage $name [lindex [dict get $tree_cells $name] 1] [location $name]"
}
# Root delays are the unbranched chains from a port, other than the trunk.
foreach {port domain} {clk_core core_always_on clk_apb apb} {
    foreach load [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"] {
        set stage 0
        while {1} {
            set name [get_full_name [$load instance]]
            if {$name in $trunk_cells || ![dict exists $tree_cells $name]} break
            incr stage
            puts $report "root_delay $domain $stage $name [lindex [dict get $tree_cells $name] 1] [location $name]"
            set out [get_pins -of_objects [$load instance] -filter "direction == output"]
            set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $out] -filter "direction == input"]
            if {[llength $loads] != 1} break
            set load [lindex $loads 0]
        }
    }
}
foreach domain {core_always_on core_gated half quarter apb} {
    set from_port {}
    set from_root {}
    foreach {name levels} $levels_of {
        if {[dict get $domain_of $name] ne $domain} continue
        lappend from_port [lindex $levels 0]
        lappend from_root [lindex $levels 1]
    }
    if {![llength $from_port]} continue
    set from_port [lsort -integer $from_port]
    set from_root [lsort -integer $from_root]
    puts $report "levels $domain root_min [lindex $from_root 0] root_max [lindex $from_root end] port_min [lindex $from_port 0] port_max [lindex $from_port end]"
}
set counts {}
foreach {name cell} $tree_cells {
    lassign $cell domain master
    if {$name in $trunk_cells} {
        set group trunk
    } elseif {[regexp {u_gate_(core|half|quarter).u_icg$} $name]} {
        set group root_gates
    } else {
        set group $domain
    }
    dict incr counts "$group $master"
}
foreach key [lsort [dict keys $counts]] {
    puts $report "cells $key [dict get $counts $key]"
}

# Launch-to-capture skew of one path report: the capture clock's arrival with the reconvergence
# credit, less the launch clock's arrival. Empty when the report has no two clock arrivals.
proc path_skew {block} {
    set delays [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \((?:propagated|ideal)\)} $block]
    if {[llength $delays] != 4} { return "" }
    set pessimism 0.0
    regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $block -> pessimism
    expr {[lindex $delays 3] + $pessimism - [lindex $delays 1]}
}
# Scan data paths (from a lockup latch, or into a scan input) carry nothing in func, where scan_en
# is 0, and shift has one clock. They are counted apart and shown for information.
proc is_scan_data {start block} {
    upvar #0 mode mode
    expr {$mode eq "func" && ([string match scan_lockup_* $start] || [regexp {/SI \(} $block])}
}

# Crossings between core and the divided clocks
# Each path's capture clock arrival, with the reconvergence credit, less its launch clock arrival,
# on every distinct startpoint of each endpoint.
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
            -path_delay $side -group_path_count 100000000 -endpoint_path_count $::core_paths_per_endpoint \
            -unique_paths_to_endpoint -format full -digits 3]
        set paths 0
        set port_paths 0
        set scan_paths 0
        set worst 0.0
        set worst_path "none"
        set scan_worst 0.0
        foreach block [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
            regexp {^\s*(\S+)} $block -> start
            regexp {Endpoint:\s*(\S+)} $block -> end
            # Only register to register paths count; a port's budget is judged by sign-off.
            if {[regexp {\((input|output) port } $block]} {
                incr port_paths
                continue
            }
            set skew [path_skew $block]
            if {$skew eq ""} {
                puts $report "unparsed $launch $capture $side $start $end"
                continue
            }
            if {[is_scan_data $start $block]} {
                incr scan_paths
                if {abs($skew) > abs($scan_worst)} { set scan_worst $skew }
                continue
            }
            incr paths
            if {abs($skew) > abs($worst) || $worst_path eq "none"} {
                set worst $skew
                set worst_path "$start $end"
            }
        }
        puts $report [format "crossing %s %s %s paths %d port_paths %d scan_paths %d scan_worst_skew_ps %.1f worst_skew_ps %.1f path %s" \
            $launch $capture $side $paths $port_paths $scan_paths $scan_worst $worst $worst_path]
    }
}

# APB crossings, and in shift the crossings between trees
# These are for information. A bound set with -ignore_clock_latency prints no clock arrivals and
# hold is false there, so such a crossing takes both views from the arrivals at its clock pins. It
# needs no reconvergence credit, because the APB tree shares no cell with the core trees.
proc pin_arrivals {inst_name edge edge_ps} {
    upvar #0 clock_pin_of clock_pin_of
    if {![dict exists $clock_pin_of $inst_name]} { return {} }
    set vertex [lindex [[dict get $clock_pin_of $inst_name] vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex $edge max]
    set early [sta::vertex_worst_arrival_path_rf $vertex $edge min]
    if {$late eq "NULL" || $early eq "NULL"} { return {} }
    list [expr {[$late arrival] * 1e12 - $edge_ps}] [expr {[$early arrival] * 1e12 - $edge_ps}]
}

proc info_crossing {launch capture from to source {per_endpoint 2}} {
    upvar #0 report report mode mode
    set unique [expr {$per_endpoint > 2 ? "-unique_paths_to_endpoint" : ""}]
    # Endpoints are taken a thousand at a time, since the text of every path at once can fill memory.
    set chunks {}
    for {set index 0} {$index < [llength $to]} {incr index 1000} {
        lappend chunks [lrange $to $index [expr {$index + 999}]]
    }
    foreach side {max min} {
        set paths 0
        set port_paths 0
        set scan_paths 0
        set scan_worst 0.0
        set worst 0.0
        set worst_path none
        set view [expr {$source eq "pins" ? "max" : $side}]
        foreach chunk $chunks {
            with_output_to_variable text [list report_checks -from $from -to $chunk \
                -path_delay $view -group_path_count 100000000 -endpoint_path_count $per_endpoint {*}$unique \
                -format full -digits 3]
            foreach block [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
                regexp {^\s*(\S+)} $block -> start
                regexp {Endpoint:\s*(\S+)} $block -> end
                if {[regexp {\((input|output) port } $block]} {
                    incr port_paths
                    continue
                }
                if {$source eq "pins"} {
                    # The path opens at the launch clock pin. A lockup latch launches on the falling edge,
                    # whose arrival counts from the middle of the period, so that offset is taken off.
                    set launch_edge rise
                    set edge_ps 0.0
                    if {[regexp {\n\s*-?[0-9.]+\s+-?[0-9.]+\s+([\^v])\s} $block -> marker] && $marker eq "v"} {
                        if {![regexp {clocked by ([^\s)]+)} $block -> launch_clock]} {
                            puts $report "unparsed $launch $capture $side $start $end"
                            continue
                        }
                        set launch_edge fall
                        set edge_ps [expr {[lindex [[get_clocks $launch_clock] waveform] 1] * 1e12}]
                    }
                    set launch_arrivals [pin_arrivals $start $launch_edge $edge_ps]
                    set capture_arrivals [pin_arrivals $end rise 0.0]
                    if {[llength $launch_arrivals] != 2 || [llength $capture_arrivals] != 2} {
                        puts $report "unparsed $launch $capture $side $start $end"
                        continue
                    }
                    # Setup view: early capture less late launch. Hold view: late capture less early launch.
                    if {$side eq "max"} {
                        set skew [expr {[lindex $capture_arrivals 1] - [lindex $launch_arrivals 0]}]
                    } else {
                        set skew [expr {[lindex $capture_arrivals 0] - [lindex $launch_arrivals 1]}]
                    }
                } else {
                    set skew [path_skew $block]
                    if {$skew eq ""} {
                        puts $report "unparsed $launch $capture $side $start $end"
                        continue
                    }
                }
                if {[is_scan_data $start $block]} {
                    incr scan_paths
                    if {abs($skew) > abs($scan_worst)} { set scan_worst $skew }
                    continue
                }
                incr paths
                if {abs($skew) > abs($worst) || $worst_path eq "none"} {
                    set worst $skew
                    set worst_path "$start $end"
                }
            }
            unset text
        }
        puts $report [format "crossing %s %s %s paths %d port_paths %d scan_paths %d scan_worst_skew_ps %.1f source %s worst_skew_ps %.1f path %s" \
            $launch $capture $side $paths $port_paths $scan_paths $scan_worst $source $worst $worst_path]
    }
}

if {$mode eq "func"} {
    set core_clocks [get_clocks {clk_core clk_half clk_quarter}]
    info_crossing apb core [get_clocks clk_apb] $core_clocks pins
    info_crossing core apb $core_clocks [get_clocks clk_apb] pins
} else {
    # One clock drives every tree in shift, so each crossing is taken between the trees' sinks.
    set core_cells [concat [dict get $cells_of core_always_on] [dict get $cells_of core_gated]]
    set all_core [concat $core_cells [dict get $cells_of half] [dict get $cells_of quarter]]
    info_crossing core half $core_cells [dict get $cells_of half] report
    info_crossing half core [dict get $cells_of half] $core_cells report
    info_crossing core quarter $core_cells [dict get $cells_of quarter] report
    info_crossing quarter core [dict get $cells_of quarter] $core_cells report
    info_crossing apb core [dict get $cells_of apb] $all_core report
    info_crossing core apb $all_core [dict get $cells_of apb] report
}

# Paths between the two parts of the core tree
# Both parts are clk_core, so these are judged like the crossings, on every path with each distinct
# startpoint of an endpoint, not only its worst one.
set always_on_cells [dict get $cells_of core_always_on]
set gated_cells [dict get $cells_of core_gated]
info_crossing core_always_on core_gated $always_on_cells $gated_cells report $::core_paths_per_endpoint
info_crossing core_gated core_always_on $gated_cells $always_on_cells report $::core_paths_per_endpoint

# Enable timing of the root gates
# Setup and hold of each gate's enable against its clock, in functional mode only.
puts $report "\[gates\]"
if {$mode eq "func"} {
    foreach root {core half quarter} {
        if {![dict exists $root_gates $root]} continue
        set inst [lindex [dict get $root_gates $root] 0]
        set enable [get_pins -of_objects $inst -filter "name == ENA"]
        set line "gate $root [get_full_name $enable]"
        foreach side {max min} check {setup hold} {
            with_output_to_variable text [list report_checks -to $enable -path_delay $side -format full -digits 3]
            set slack none
            set start none
            regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)} $text -> slack
            regexp {Startpoint:\s*(\S+)} $text -> start
            append line " ${check}_slack_ps $slack ${check}_start $start"
        }
        puts $report $line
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
