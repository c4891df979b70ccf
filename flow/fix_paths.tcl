# Setup and hold slack of the worst path through each net that the fix changed, in one mode at one
# corner on extracted wires, a line each: mode, corner, net, setup and hold slack (ps)

source flow/settings.tcl
set mode $::env(FSE_MODE)
set corner $::env(FSE_CORNER)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
source flow/corner_libs.tcl
read_db $build/fix/fse_fix.odb

set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules -exact

proc worst_slack {net side} {
    with_output_to_variable text {
        report_checks -through [get_nets $net] -path_delay $side -format end -group_path_count 1
    }
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return [expr {$worst eq "" ? "none" : $worst}]
}

set file [open $build/fix/change.txt]
set names [lrange [split [string trim [gets $file]]] 2 end]
close $file
set out [open $build/fix/paths_${mode}_$corner.txt w]
foreach name $names {
    if {[string match spare_i*_low $name] || [string match spare_i*_high $name]} continue
    puts $out [format "%s %s %-44s %8s %8s" $mode $corner $name [worst_slack $name max] [worst_slack $name min]]
}
close $out
