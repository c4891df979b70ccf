# APB error interrupt on the release 2.1 routed database (release 2.2)
# Spares near the APB registers get the logic of IRQ_STATUS[6] and IRQ_ENABLE[6] in metal only:
# their pins leave the tie nets for nets found by function (scripts/fix_nets.py), the two new
# flops join the APB clock tree and scan chain 15, and only the changed nets are routed.

source flow/settings.tcl
source flow/fix_settings.tcl
source flow/read_kit.tcl
set report_dir $build/fix
file mkdir $report_dir

# A trial builds the status bit alone, from spares chosen by hand, and leaves the scan chains.
set trial [info exists ::env(FSE_FIX_TRIAL)]
if {$trial} {
    set fix_gates [lrange $fix_gates 0 4]
    set fix_flops [lrange $fix_flops 0 0]
    set fix_moves {}
    puts "FIX trial with the status bit only"
}

# The start must be the release 2.1 layout that was signed off.
set start_def $build/spare/fse_spare.def
set start_sum [lindex [exec sha256sum $start_def] 0]
if {$start_sum ne $fix_start_sha256} {
    error "fix: $start_def is not the release 2.1 layout (sha256 $start_sum)"
}
read_db $build/spare/fse_spare.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
# Names from the netlist and the chain report, with the brackets of the database's escaped names bare
proc find_net {name} {
    foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [[ord::get_db_block] findNet $form]
        if {$net ne "NULL"} { return $net }
    }
    error "fix: no net $name"
}
proc find_inst {name} {
    foreach form [list [string map {[ \\[ ] \\]} $name] $name] {
        set inst [[ord::get_db_block] findInst $form]
        if {$inst ne "NULL"} { return $inst }
    }
    error "fix: no instance $name"
}

# Nets by function
set functions {}
set file [open $report_dir/nets.tsv]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] function net driver depth
    dict lappend functions $function [list $net $driver $depth]
}
close $file

# The interrupt registers and the APB leaf that clocks most of them
set registers {}
set leaf_count {}
foreach entry [dict get $functions interrupt_register] {
    set inst [find_inst [lindex $entry 1]]
    lappend registers $inst
    dict incr leaf_count [[$inst findITerm CLK] getNet]
}
set reference {0 0}
foreach inst $registers {
    lassign [centre $inst] x y
    set reference [list [expr {[lindex $reference 0] + $x}] [expr {[lindex $reference 1] + $y}]]
}
set reference [list [expr {[lindex $reference 0] / [llength $registers]}] [expr {[lindex $reference 1] / [llength $registers]}]]
set clock_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_count] 0]
puts "FIX interrupt registers [llength $registers] around ([expr {[lindex $reference 0] / double($dbu)}],\
    [expr {[lindex $reference 1] / double($dbu)}]), clock leaf [$clock_net getName]"

# Spares by island and kind
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_i[0-9]+)_([a-z]+?)[0-9]*$} [$inst getName] -> island kind]} continue
    if {$kind in {tielo tiehi}} continue
    dict lappend spares $kind $inst
    dict lappend islands $island $inst
}

# Both flops come from the island nearest the registers.
set flop_island ""
set best Inf
foreach island [lsort [dict keys $islands]] {
    set cells [dict get $islands $island]
    set flops {}
    set sum_x 0
    set sum_y 0
    foreach inst $cells {
        if {[string match *_dff* [$inst getName]]} { lappend flops $inst }
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    if {[llength $flops] < [llength $fix_flops]} continue
    set island_centre [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
    set cost [distance $island_centre $reference]
    if {$cost < $best} {
        set best $cost
        set flop_island $island
        set flop_cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
        set anchor $island_centre
    }
}
if {$flop_island eq ""} { error "fix: no island with [llength $fix_flops] spare flops" }
puts "FIX flops from $flop_island, [expr {$best / double($dbu)}] um from the registers"

set used {}
set use_of {}
if {$trial} { set flop_cells [list [find_inst [dict get $fix_trial_spares status]]] }
foreach entry $fix_flops flop [lrange $flop_cells 0 [expr {[llength $fix_flops] - 1}]] {
    lassign $entry name gate bit
    dict set flop_of $name $flop
    dict set use_of [$flop getName] $bit
    lappend used $flop
}

# Each gate takes the free spare of its kind nearest the flops' island.
foreach entry $fix_gates {
    lassign $entry name kind pins
    if {![dict exists $spares $kind]} { error "fix: no spare of kind $kind" }
    set best Inf
    set chosen ""
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $spares $kind]] {
        if {$inst in $used} continue
        set cost [distance [centre $inst] $anchor]
        if {$cost < $best} {
            set best $cost
            set chosen $inst
        }
    }
    if {$trial} { set chosen [find_inst [dict get $fix_trial_spares $name]] }
    if {$chosen eq ""} { error "fix: no free spare of kind $kind for $name" }
    dict set gate_of $name $chosen
    dict set use_of [$chosen getName] $name
    lappend used $chosen
}

# Every used spare must still be tied off at the start.
foreach inst $used {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![string match spare_i*_low [[$iterm getNet] getName]] \
            && ![string match spare_i*_high [[$iterm getNet] getName]]} {
            error "fix: [$inst getName] [[$iterm getMTerm] getName] is not on a tie net"
        }
    }
}

# The net of each function: behind the most cells, since an input taken after the existing hold
# buffers keeps their hold margin, then the nearest to the flops' island
proc function_net {function} {
    upvar #0 functions functions anchor anchor
    if {![dict exists $functions $function]} { error "fix: no net has the function $function" }
    set ranked {}
    foreach candidate [dict get $functions $function] {
        lassign $candidate net_name driver depth
        set driver_inst [[ord::get_db_block] findInst $driver]
        if {$driver_inst eq "NULL"} { error "fix: no driver $driver of $net_name" }
        lappend ranked [list $net_name [expr {-$depth}] [distance [centre $driver_inst] $anchor]]
    }
    set ranked [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 0 $ranked]]]
    return [find_net [lindex $ranked 0 0]]
}

# New nets: one for each gate output and each flop output
set changed {}
proc changed_net {net} {
    upvar #0 changed changed
    if {$net ne "NULL" && [lsearch -exact $changed $net] < 0} { lappend changed $net }
}
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "fix: [$inst getName] has no pin $pin" }
    changed_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    changed_net $net
}
foreach entry $fix_gates {
    set name [lindex $entry 0]
    dict set output_net $name [odb::dbNet_create $block u_apb_regs.apb_error_$name]
}
foreach entry $fix_flops {
    set name [lindex $entry 0]
    dict set output_net $name [odb::dbNet_create $block u_apb_regs.apb_error_${name}_n]
}

# Existing nets that a gate reads or that lose a pin
set source_net {}
dict for {function candidates} $functions {
    if {$function in {interrupt_register irq_buffer read_register}} continue
    dict set source_net $function [function_net $function]
}
set read_register [find_inst [lindex [dict get $functions read_register] 0 1]]
set irq_buffer [find_inst [lindex [dict get $functions irq_buffer] 0 1]]
dict set source_net read_data [[$read_register findITerm D] getNet]
dict set source_net interrupt_old [[$irq_buffer findITerm A] getNet]
foreach name {read_data interrupt_old} {
    if {[[dict get $source_net $name] getName] ne [lindex [dict get $functions [expr {$name eq "read_data" ? "read_register" : "irq_buffer"}]] 0 0]} {
        error "fix: the netlist and the database disagree on $name"
    }
}

proc source_of {inst source} {
    upvar #0 source_net source_net output_net output_net
    if {$source in {low high}} {
        regexp {^(spare_i[0-9]+)_} [$inst getName] -> island
        return [find_net ${island}_$source]
    }
    if {[dict exists $output_net $source]} { return [dict get $output_net $source] }
    if {[dict exists $source_net $source]} { return [dict get $source_net $source] }
    error "fix: no source $source"
}

# Gates
foreach entry $fix_gates {
    lassign $entry name kind pins
    set inst [dict get $gate_of $name]
    foreach {pin source} $pins {
        move_pin $inst $pin [source_of $inst $source]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { move_pin $inst [[$iterm getMTerm] getName] [dict get $output_net $name] }
    }
    puts "FIX gate $name [$inst getName] [[$inst getMaster] getName]"
}

# Existing pins that now read a gate
foreach entry $fix_moves {
    lassign $entry old gate
    set net [dict get $source_net $old]
    set inst [expr {$old eq "read_data" ? $read_register : $irq_buffer}]
    set pin [expr {$old eq "read_data" ? "D" : "A"}]
    move_pin $inst $pin [dict get $output_net $gate]
    puts "FIX [$inst getName] $pin from [$net getName] to [[dict get $output_net $gate] getName]"
}

# Flops: D from their gate, the clock from the leaf of the interrupt registers, scan enable from
# the scan_en leaf of the nearest scan flop
set scan_enable_net ""
set best Inf
foreach inst $registers {
    set cost [distance [centre $inst] $anchor]
    if {$cost < $best} {
        set best $cost
        set scan_enable_net [[$inst findITerm SE] getNet]
    }
}
foreach entry $fix_flops {
    lassign $entry name gate bit
    set inst [dict get $flop_of $name]
    move_pin $inst D [dict get $output_net $gate]
    move_pin $inst CLK $clock_net
    if {!$trial} { move_pin $inst SE $scan_enable_net }
    move_pin $inst QN [dict get $output_net $name]
    puts "FIX flop $bit [$inst getName], clock [$clock_net getName][expr {$trial ? "" : ", scan enable [$scan_enable_net getName]"}]"
}

# The trial leaves the scan chains as they are.
if {!$trial} {
    # Scan chains of the start, as stitched: chain number -> list of {kind name tree}
    set chains {}
    set file [open $build/place/scan_chains.txt]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain ([0-9]+) } $line -> chain]} continue
        if {[regexp {^(flop|lockup) (\S+) (\S+)$} $line -> kind name tree]} {
            dict lappend chains $chain [list $kind [string map {\\ {}} $name] $tree]
        }
    }
    close $file

    # The scan source of a net through buffers and inverter pairs: the driving flop's name, or the port's
    proc scan_source {net} {
        while 1 {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} { error "fix: [$net getName] has no driver" }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match HB* $master] && ![string match INV* $master]} {
                return [$inst getName]
            }
            set net [[$inst findITerm A] getNet]
        }
    }

    # Both flops go into chain 15 at the APB link whose two flops are nearest them.
    set status_flop [dict get $flop_of status]
    set enable_flop [dict get $flop_of enable]
    set links [dict get $chains $fix_chain_from]
    set best Inf
    for {set i 0} {$i < [llength $links] - 1} {incr i} {
        lassign [lindex $links $i] kind_a name_a tree_a
        lassign [lindex $links [expr {$i + 1}]] kind_b name_b tree_b
        if {$kind_a ne "flop" || $kind_b ne "flop" || $tree_a ne "clk_apb" || $tree_b ne "clk_apb"} continue
        set before [find_inst $name_a]
        set after [find_inst $name_b]
        set cost [expr {[distance [centre $before] [centre $status_flop]] + [distance [centre $enable_flop] [centre $after]]}]
        if {$cost < $best} {
            set best $cost
            set link $i
        }
    }
    set before [find_inst [lindex $links $link 1]]
    set after [find_inst [lindex $links [expr {$link + 1}] 1]]
    set link_net [[$after findITerm SI] getNet]
    if {[scan_source $link_net] ne [$before getName]} { error "fix: [$after getName] SI is not fed by [$before getName]" }
    move_pin $status_flop SI $link_net
    move_pin $enable_flop SI [dict get $output_net status]
    move_pin $after SI [dict get $output_net enable]
    puts "FIX chain $fix_chain_from: [$before getName] -> [$status_flop getName] -> [$enable_flop getName] -> [$after getName]"
    set links [linsert $links [expr {$link + 1}] [list flop [$status_flop getName] clk_apb] [list flop [$enable_flop getName] clk_apb]]

    # Chain 15's first flop moves to the end of chain 14 (same tree, checked from the chain report).
    set first_entry [lindex $links 0]
    set second_entry [lindex $links 1]
    set last_entry [lindex [dict get $chains $fix_chain_to] end]
    if {[lindex $first_entry 0] ne "flop" || [lindex $second_entry 0] ne "flop" || [lindex $last_entry 0] ne "flop"} {
        error "fix: chain ends are not flops"
    }
    if {[lindex $first_entry 2] ne [lindex $last_entry 2]} {
        error "fix: the first flop of chain $fix_chain_from and the last of chain $fix_chain_to are on different trees"
    }
    set first [find_inst [lindex $first_entry 1]]
    set second [find_inst [lindex $second_entry 1]]
    set last [find_inst [lindex $last_entry 1]]
    set scan_in_net [[$first findITerm SI] getNet]
    if {[scan_source $scan_in_net] ne "scan_in\[$fix_chain_from\]"} { error "fix: [$first getName] SI is not fed by scan_in" }
    if {[scan_source [[$second findITerm SI] getNet]] ne [$first getName]} { error "fix: [$second getName] SI is not fed by [$first getName]" }

    # The buffers and inverters that serve scan_out alone stay in front of the port, driven by the
    # moved flop, since its QN can't drive the wire to the port. The walk back from the port stops
    # at the first net that also feeds logic, or at the last flop's output, where the moved flop
    # takes its scan input.
    set scan_out [$block findBTerm "scan_out\[$fix_chain_to\]"]
    set head ""
    foreach iterm [[$scan_out getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set head [$iterm getInst] }
    }
    set last_output [[$last findITerm QN] getNet]
    while 1 {
        set branch_net [[$head findITerm A] getNet]
        if {[$branch_net getName] eq [$last_output getName]} break
        set sinks 0
        set driver ""
        foreach iterm [$branch_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr sinks }
        }
        if {$sinks > 1} break
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
            error "fix: scan_out\[$fix_chain_to\] is not fed by [$last getName]"
        }
        set head $driver
    }
    if {[scan_source $branch_net] ne [$last getName]} { error "fix: scan_out\[$fix_chain_to\] is not fed by [$last getName]" }
    set first_output [[$first findITerm QN] getNet]
    move_pin $second SI $scan_in_net
    move_pin $first SI $branch_net
    move_pin $head A $first_output
    puts "FIX chain $fix_chain_to: [$last getName] -> [$branch_net getName] -> [$first getName] -> [$head getName] -> scan_out\[$fix_chain_to\]"
    dict set chains $fix_chain_from [lrange $links 1 end]
    dict lappend chains $fix_chain_to $first_entry

    # Scan chains of release 2.2
    set file [open $report_dir/scan_chains.txt w]
    puts $file "# scan chains of release 2.2 (flow/fix.tcl): chain, then each element in shift order"
    foreach chain [lsort -integer [dict keys $chains]] {
        set entries [dict get $chains $chain]
        set flops [llength [lsearch -all -index 0 $entries flop]]
        set lockups [llength [lsearch -all -index 0 $entries lockup]]
        puts $file "chain $chain flops $flops lockups $lockups"
        foreach entry $entries {
            lassign $entry kind name tree
            puts $file "$kind [string map {\[ \\\[ \] \\\]} $name] $tree"
        }
    }
    close $file
}

# Routing of the changed nets alone
# Their wires are destroyed, and every other net is held as a special net with its own shapes, as in
# the spare stage, so that the router can't move a neighbour.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set shape [odb::dbShape]
    set shape_iter [odb::dbWireShapeItr]
    $shape_iter begin $wire
    while {[$shape_iter next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return [lsort $shapes]
}
set changed_names {}
foreach net $changed { dict set changed_names [$net getName] 1 }
array set start_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_names [$net getName]]} continue
    set start_wires([$net getName]) [wire_shapes $net]
}
foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set held {}
set shape [odb::dbShape]
set shape_iter [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shape_iter begin [$net getWire]
    while {[$shape_iter next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set via_box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
                [expr {[$shape yMin] - [$via_box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    $net setSpecial
    lappend held $net
}
puts "FIX changed nets [llength $changed], held [llength $held]"

set_routing_layers -signal $signal_layers -clock M5-M7
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
detailed_route -output_drc $report_dir/drc.rpt -verbose 1

foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}

set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $changed_names $name]} continue
    if {$start_wires($name) ne [wire_shapes $net]} { lappend rerouted $name }
}
set unrouted {}
foreach net $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "FIX changed nets routed [expr {[llength $changed] - [llength $unrouted]}], other nets rerouted [llength $rerouted]"
if {[llength $unrouted]} { error "fix: unrouted [join $unrouted]" }
if {[llength $rerouted]} { error "fix: nets outside the change were rerouted: [lrange $rerouted 0 9]" }

# No cell may change.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] || [dict get $start_places $name] ne
        [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
        incr moved
    }
}
if {$moved || [dict size $start_places] != [llength [$block getInsts]]} {
    error "fix: $moved cells changed, [llength [$block getInsts]] cells against [dict size $start_places]"
}

write_db $report_dir/fse_fix.odb
write_def $report_dir/fse_fix.def
write_verilog $report_dir/fse_fix.v

# Used spares and changed nets
set file [open $report_dir/used_spares.tsv w]
puts $file "# Used spares of release 2.2, written by flow/fix.tcl (make fix); the stage fails unless its own list equals this file"
puts $file "# instance\tcell\tisland\tuse"
foreach name [lsort -dictionary [dict keys $use_of]] {
    set inst [find_inst $name]
    regexp {^(spare_i[0-9]+)_} $name -> island
    puts $file [format "%s\t%s\t%s\t%s" $name [[$inst getMaster] getName] $island [dict get $use_of $name]]
}
close $file
set file [open $report_dir/change.txt w]
puts $file "changed [llength $changed] [lsort -dictionary [dict keys $changed_names]]"
puts $file "rerouted [llength $rerouted]"
puts $file "used [dict size $use_of]"
close $file
