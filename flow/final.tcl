# Fill, supply connections and the final database

source flow/settings.tcl
source flow/read_kit.tcl
read_db $build/eco/fse_eco.odb

# Fill every row gap; decaps first, plain fill for what they leave
# The placer matches the fill's Vt to its neighbours, so every flavour is offered.
set fill_cells {}
foreach vt {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Database and DEF ahead of any extraction, which would drop the router's patches
write_db $build/final/fse_final.odb
write_def $build/final/fse_final.def
write_verilog $build/final/fse_final.v

# Figures of the final layout
set block [ord::get_db_block]
set logic 0
set slvt 0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] ne "CORE"} { incr fill; continue }
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts [format "FINAL logic cells %d, SLVT %d (%.1f%%), fill, decap and tap cells %d" $logic $slvt \
    [expr {100.0 * $slvt / $logic}] $fill]
report_design_area
