# Netlist for simulation, or standard-cell power at TT for each activity window

set def $::env(POWER_DEF)
set step $::env(POWER_STEP)
set out_dir $::env(POWER_OUT)
set ::env(FSE_BUILD) $out_dir
if {![info exists ::env(FSE_THREADS)]} { set ::env(FSE_THREADS) 1 }
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }

# Netlist without taps and fill
if {$step eq "netlist"} {
    read_def $def
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out_dir/fse_netlist.v
    exit
}

# Kit views at TT
foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach vt {LVT SLVT RVT} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_def $def

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Parasitics
if {$::env(POWER_PARASITICS) eq "extract"} {
    # Extraction alone leaves the timer and the power report without wires: they reach them only through a SPEF.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $out_dir/extracted.spef
    write_spef $spef
    read_spef $spef
} elseif {[string match *.spef $::env(POWER_PARASITICS)]} {
    read_spef $::env(POWER_PARASITICS)
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Every pin and port by the name that the simulator gives it (no escapes)
set pin_named {}
foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net] {
        dict set pin_named [string map {\\ {}} [get_full_name $pin]] $pin
    }
}
foreach port [get_ports *] {
    dict set pin_named [string map {\\ {}} [get_full_name $port]] [sta::get_port_pin $port]
}

# Each window sets every net it names: transitions per second and the share of time high.
set report [open $out_dir/power.txt w]
foreach window {full idle} {
    set activity_file [open $out_dir/activity_$window.txt]
    set annotated 0
    set unknown 0
    while {[gets $activity_file line] >= 0} {
        lassign $line name density duty
        if {![dict exists $pin_named $name]} {
            incr unknown
            continue
        }
        sta::set_power_pin_activity [dict get $pin_named $name] $density $duty
        incr annotated
    }
    close $activity_file
    with_output_to_variable text { report_power -digits 6 }
    puts $report "window $window annotated_pins $annotated unknown_nets $unknown"
    puts $report $text
    with_output_to_variable text { report_activity_annotation }
    puts $report $text
}
puts $report "end"
close $report
