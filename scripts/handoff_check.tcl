# Read-back sessions of the hand-off views, one view or one mode and corner a session

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set views $::env(FSE_HANDOFF_OUT)
set reports $::env(FSE_CHECK_DIR)
set step $::env(FSE_CHECK_STEP)

# LEF abstract in the router
if {$step eq "lef"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views/fse.lef
    set master [[ord::get_db] findMaster fse_top]
    if {$master eq "NULL"} { error "fse_top is not in $views/fse.lef" }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set file [open $reports/lef.txt w]
    puts $file [format "outline %.3f %.3f" [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                puts $file [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$term getName] [$term getIoType] [$term getSigType] \
                    [[$box getTechLayer] getName] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
                    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
            }
        }
    }
    foreach box [$master getObstructions] {
        puts $file [format "obstruction %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
            [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
            [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
    close $file
}

# Liberty model in the timer, one a session, since a second fse_top would take the first one's pins
if {$step eq "liberty"} {
    set name $::env(FSE_CHECK_MODEL)
    read_liberty $views/$name.lib
    report_lib_cell $name/fse_top > $reports/$name.cell.txt
}

# Netlist, SPEF and standalone SDC in the timer, at one mode and corner
# The undriven run drops set_driving_cell, as the Liberty model was written, and reports every port's paths.
if {$step eq "flat"} {
    set mode $::env(FSE_MODE)
    set corner $::env(FSE_CORNER)
    set variant $::env(FSE_CHECK_VARIANT)
    source flow/corner_libs.tcl
    read_verilog $views/fse.v
    link_design fse_top
    read_spef $views/fse.spef

    set sdc $views/fse_${mode}_${corner}.sdc
    if {$variant eq "undriven"} {
        set file [open $sdc]
        set text [read $file]
        close $file
        regsub -all -line {^set_driving_cell .*$} $text {} text
        set sdc $reports/fse_${mode}_${corner}_undriven.sdc
        set file [open $sdc w]
        puts -nonewline $file $text
        close $file
    }
    read_sdc $sdc

    set stem $reports/flat_${mode}_${corner}_$variant
    set file [open $stem.txt w]
    puts $file [format "setup_wns %.3f" [worst_slack -max]]
    puts $file [format "hold_wns %.3f" [worst_slack -min]]
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set unconstrained [regexp -all -inline -line {^\s+\S+$} $text]
    puts $file "unconstrained [llength $unconstrained] [lrange $unconstrained 0 9]"
    close $file

    if {$variant eq "undriven"} {
        foreach side {max min} {
            set options [list -path_delay $side -format full_clock_expanded -digits 3]
            set report $stem.$side.txt
            file delete $report
            foreach port [all_inputs -no_clocks] {
                set file [open $report a]
                puts $file "Port: [get_name $port] input"
                close $file
                report_checks -from $port {*}$options -group_path_count 10 -endpoint_path_count 1 >> $report
            }
            foreach port [all_outputs] {
                set file [open $report a]
                puts $file "Port: [get_name $port] output"
                close $file
                report_checks -to $port {*}$options -group_path_count 20 -endpoint_path_count 20 >> $report
            }
        }
    }
}
