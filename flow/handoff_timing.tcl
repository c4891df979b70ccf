# Standalone SDC or Liberty model of the final layout, one mode and one corner a session
# A second corner in the session would give the fast model the slow corner's clock latency.

source flow/settings.tcl
set mode $::env(FSE_MODE)
set corner $::env(FSE_CORNER)
set step $::env(FSE_HANDOFF_STEP)
set out $::env(FSE_HANDOFF_OUT)
set work $out/work
file mkdir $work

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
source flow/corner_libs.tcl
read_db $::env(FSE_HANDOFF_DB)
read_spef $out/fse.spef
set ::clock_tree_built 1

if {$step eq "sdc"} {
    read_sdc [dict get $mode_sdc $mode]
    write_sdc -digits 4 $work/fse_${mode}_$corner.sdc

    # Port budgets keep their -reference_pin, a register clock pin of the netlist, so that the timer
    # gives them the reconvergence credit that sign-off gives. As plain numbers they lost it.
    set file [open $work/fse_${mode}_$corner.sdc]
    set text [read $file]
    close $file
    set file [open $out/fse_${mode}_$corner.sdc w]
    puts $file "# Constraints of mode $mode at corner $process for the final layout, written by the timer (ps, fF)"
    puts -nonewline $file $text
    close $file
    puts "HANDOFF sdc $mode $corner: [regexp -all -- {-reference_pin} $text] port delays on reference pins"
}

if {$step eq "model"} {
    # The model's arcs would carry the port driving cell's delay, so its lines are left out.
    set file [open $out/fse_${mode}_${corner}.sdc]
    set text [read $file]
    close $file
    regsub -all -line {^set_driving_cell .*$} $text {} text
    set file [open $work/fse_${mode}_${corner}_undriven.sdc w]
    puts -nonewline $file $text
    close $file
    read_sdc $work/fse_${mode}_${corner}_undriven.sdc
    write_timing_model -library_name fse_${mode}_$corner -cell_name fse_top $::env(FSE_MODEL_DIR)/fse_${mode}_${corner}.lib
    puts "HANDOFF model $mode $corner"
}
