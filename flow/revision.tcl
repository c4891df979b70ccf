# Release 1.2 revision of the release 1.1 routed database
# The level selector's gate must read a lane code past the last lane as full. In the release 1.1
# netlist the gate ORs the inverted full flag of lane 1 with the inverted low bit of the gate
# stage's lane code, so codes 1 and 3 both look at lane 1. We put an AND with the inverted high
# bit in front of that input: code 1 still sees lane 1, and code 3 now never passes.
# The OA211 has no spare input and no net of the design carries that AND, so the change needs
# one new cell. Every cell of the start database stays where it is.

source flow/settings.tcl
source flow/read_kit.tcl
read_db $build/final/fse_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build/revision
file mkdir $report_dir

# Objects of the change
proc register_output {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "revision: register $name not found" }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { error "revision: register $name has no QN net" }
    return $net
}

set full_net [register_output {u_level_sel.g_lane[1].u_issue.full$_DFF_P_}]
set code_high_net [register_output {u_level_sel.stage_lane[8][1]$_DFFE_PP_}]
set code_low_net [register_output {u_level_sel.stage_lane[8][0]$_DFFE_PP_}]

# The gate input: an OA211 input on the inverted full flag whose OR partner is the low code bit
set gate_input {}
foreach iterm [$full_net getITerms] {
    set inst [$iterm getInst]
    if {![string match OA211* [[$inst getMaster] getName]]} continue
    set pin [[$iterm getMTerm] getName]
    set partner [dict get {A1 A2 A2 A1} $pin]
    if {[[$inst findITerm $partner] getNet] eq $code_low_net} { lappend gate_input $iterm }
}
if {[llength $gate_input] != 1} {
    error "revision: expected one gate input on [$full_net getName], found [llength $gate_input]"
}
set gate_input [lindex $gate_input 0]
set gate [$gate_input getInst]
puts "REVISION gate input [$gate getName]/[[$gate_input getMTerm] getName] on [$full_net getName],\
    partner [$code_low_net getName], high code bit [$code_high_net getName]"

# Room beside the gate
# Fill and decaps within a few rows of the gate come out; every other cell is locked.
set window_x [expr {round(3.0 * $dbu)}]
set window_y [expr {round(2 * $row_height * $dbu)}]
lassign [$gate getLocation] gate_x gate_y
set removed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    if {abs($x - $gate_x) <= $window_x && abs($y - $gate_y) <= $window_y} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
}
puts "REVISION removed [llength $removed] fill and decap cells around the gate"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# New cell and net
set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set cell [odb::dbInst_create $block $master revision_lane_full]
set net [odb::dbNet_create $block revision_lane_full_out]
$gate_input disconnect
$gate_input connect $net
[$cell findITerm A] connect $full_net
[$cell findITerm B] connect $code_high_net
[$cell findITerm Y] connect $net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

$cell setLocation $gate_x $gate_y
$cell setPlacementStatus PLACED
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
lassign [$cell getLocation] x y
puts [format "REVISION %s placed at (%.3f, %.3f), %.3f um from the gate" [$cell getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {hypot($x - $gate_x, $y - $gate_y) / $dbu}]]

# Routing of the touched nets
# The old wire of the full flag still runs to the gate input, so it is destroyed with the others.
set touched [list $full_net $code_high_net $net]
global_route -start_incremental
foreach touched_net $touched {
    if {[$touched_net getWire] ne "NULL"} { odb::dbWire_destroy [$touched_net getWire] }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
puts "REVISION nets rerouted: [join [lmap touched_net $touched {$touched_net getName}] {, }]"

# Fill for the gaps left beside the new cell
set fill_cells {}
foreach vt {L SL R} {
    foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${fill}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/revision/fse_revision.odb
write_def $build/revision/fse_revision.def
write_verilog $build/revision/fse_revision.v

# Record of the change
set file [open $report_dir/change.txt w]
puts $file "gate [$gate getName] [[$gate_input getMTerm] getName]"
puts $file "added [$cell getName] [$master getName] [format {%.3f %.3f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]"
puts $file "rerouted [lmap touched_net $touched {$touched_net getName}]"
puts $file "fill_removed [llength $removed]"
close $file
