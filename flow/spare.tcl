# Spare cells on the release 2.0 routed database (release 2.1)
# Islands of tied-off spares go where a later metal-only fix will need them. Their centres come
# from a cover of the logic: each island is put where it brings the most logic area within reach,
# until every logic cell has one. Dense logic gets a shorter reach, so it gets more islands. The
# cells of an island go on fill sites that no release 2.0 wire crosses on M1, V1 or M2, every start
# cell is locked, and only the new tie nets are routed.

source flow/settings.tcl
source flow/spare_settings.tcl
source flow/read_kit.tcl
read_db $build/final/fse_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build/spare
file mkdir $report_dir

# Logic by bin
proc is_logic {master} {
    if {[$master isBlock]} { return 0 }
    return [expr {[$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

# Place and status of every start cell but fill, to be compared at the end
set start_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set bin_dbu [expr {round($spare_bin * $dbu)}]
array set bin_area {}
set logic_cells 0
foreach inst [$block getInsts] {
    if {![is_logic [$inst getMaster]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [list [expr {$x / $bin_dbu}] [expr {$y / $bin_dbu}]]
    if {![info exists bin_area($key)]} { set bin_area($key) 0.0 }
    set bin_area($key) [expr {$bin_area($key) + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
    incr logic_cells
}
set bins [lsort -integer -index 1 [lsort -integer -index 0 [array names bin_area]]]
set bin_count [llength $bins]
set bin_um2 [expr {$spare_bin * $spare_bin}]
set dense_bins 0
for {set i 0} {$i < $bin_count} {incr i} {
    lassign [lindex $bins $i] ix iy
    set bin_x($i) [expr {($ix + 0.5) * $spare_bin}]
    set bin_y($i) [expr {($iy + 0.5) * $spare_bin}]
    set weight($i) $bin_area([lindex $bins $i])
    if {$weight($i) / $bin_um2 >= $spare_dense} {
        set reach($i) $spare_reach_dense
        incr dense_bins
    } else {
        set reach($i) $spare_reach
    }
}
puts "SPARE logic cells $logic_cells in $bin_count bins of $spare_bin um, $dense_bins dense"

# Cover of the logic bins
# A candidate centre is the middle of a logic bin; it covers each bin within that bin's reach.
for {set b 0} {$b < $bin_count} {incr b} {
    set bin_index([lindex $bins $b]) $b
}
set span [expr {int(ceil(max($spare_reach, $spare_reach_dense) / $spare_bin))}]
for {set c 0} {$c < $bin_count} {incr c} {
    lassign [lindex $bins $c] cx cy
    set covers($c) {}
    set gain($c) 0.0
    for {set ix [expr {$cx - $span}]} {$ix <= $cx + $span} {incr ix} {
        for {set iy [expr {$cy - $span}]} {$iy <= $cy + $span} {incr iy} {
            if {![info exists bin_index([list $ix $iy])]} continue
            set b $bin_index([list $ix $iy])
            if {abs($bin_x($c) - $bin_x($b)) + abs($bin_y($c) - $bin_y($b)) <= $reach($b)} {
                lappend covers($c) $b
                set gain($c) [expr {$gain($c) + $weight($b)}]
            }
        }
    }
}
array set covered {}
set open_bins $bin_count
set centres {}
set candidates {}
for {set c 0} {$c < $bin_count} {incr c} { lappend candidates [list $c $gain($c)] }
while {$open_bins > 0} {
    # Gains only fall, so the first candidate whose fresh gain still leads is the best one.
    set candidates [lsort -real -decreasing -index 1 [lsort -integer -index 0 $candidates]]
    lassign [lindex $candidates 0] c stale
    set fresh 0.0
    foreach b $covers($c) {
        if {![info exists covered($b)]} { set fresh [expr {$fresh + $weight($b)}] }
    }
    set next [expr {[llength $candidates] > 1 ? [lindex $candidates 1 1] : -1.0}]
    if {$fresh < $next} {
        lset candidates 0 1 $fresh
        continue
    }
    if {$fresh <= 0.0} { error "spare: cover stalled with $open_bins bins open" }
    lappend centres [list $bin_x($c) $bin_y($c)]
    foreach b $covers($c) {
        if {![info exists covered($b)]} { set covered($b) 1; incr open_bins -1 }
    }
    set candidates [lrange $candidates 1 end]
}
set island_count [llength $centres]
puts "SPARE islands $island_count"
if {$island_count != $spare_islands} {
    error "spare: the cover gives $island_count islands, the plan $spare_islands"
}

# A trial places the first island only.
if {[info exists ::env(FSE_SPARE_TRIAL)]} {
    set centres [lrange $centres 0 0]
    puts "SPARE trial with the first island only"
}

# Blocked sites by row
# Every cell but fill and decaps blocks its sites, and so does every release 2.0 wire or via on
# M2 or V1, widened by the M2 spacing, so that no spare pin or obstruction meets an old route.
set margin [expr {round($spare_wire_margin * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
array set blocked {}
array set merged {}
proc block_span {row_y x0 x1} {
    upvar #0 blocked blocked merged merged
    lappend blocked($row_y) [list $x0 $x1]
    unset -nocomplain merged($row_y)
}

# Blocked spans of a row, sorted and merged, so that a search can start by bisection
proc row_spans {row_y} {
    upvar #0 blocked blocked merged merged
    if {[info exists merged($row_y)]} { return $merged($row_y) }
    set spans {}
    if {[info exists blocked($row_y)]} {
        foreach span [lsort -integer -index 0 $blocked($row_y)] {
            lassign $span x0 x1
            if {[llength $spans] && $x0 <= [lindex $spans end 1]} {
                lset spans end 1 [expr {max($x1, [lindex $spans end 1])}]
            } else {
                lappend spans $span
            }
        }
    }
    set merged($row_y) $spans
    return $spans
}

array set fill_by_row {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getType] eq "CORE_SPACER"} {
        lappend fill_by_row([$box yMin]) $inst
        continue
    }
    block_span [$box yMin] [$box xMin] [$box xMax]
}
set shape [odb::dbShape]
set shape_iter [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shape_iter begin $wire
    while {[$shape_iter next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
        } elseif {[[$shape getTechLayer] getName] ne "M2"} {
            continue
        }
        set y0 [expr {[$shape yMin] - $margin}]
        set y1 [expr {[$shape yMax] + $margin}]
        for {set row_y [expr {$y0 / $row_dbu * $row_dbu}]} {$row_y < $y1} {incr row_y $row_dbu} {
            block_span $row_y [expr {[$shape xMin] - $margin}] [expr {[$shape xMax] + $margin}]
        }
    }
}
array set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site_dbu [expr {round($site_width * $dbu)}]

# Nearest free place for a cell of the given width, as x, row y, orientation and distance
proc free_place {centre_x centre_y width} {
    upvar #0 blocked blocked row_segments row_segments row_dbu row_dbu site_dbu site_dbu
    upvar #0 spare_window spare_window dbu dbu
    set window [expr {round($spare_window * $dbu)}]
    set best {}
    set best_cost Inf
    set centre_row [expr {($centre_y - $row_dbu / 2) / $row_dbu * $row_dbu}]
    for {set dy 0} {$dy <= $window} {incr dy $row_dbu} {
        if {$dy > $best_cost} break
        foreach row_y [lsort -unique [list [expr {$centre_row - $dy}] [expr {$centre_row + $dy}]]] {
            if {![info exists row_segments($row_y)]} continue
            set cost_y [expr {abs($row_y + $row_dbu / 2 - $centre_y)}]
            set spans [row_spans $row_y]
            foreach segment $row_segments($row_y) {
                lassign $segment seg_x0 seg_x1 orient
                # Gaps between blocked spans inside this row segment and the window
                set lo [expr {max($seg_x0, $centre_x - $window)}]
                set hi [expr {min($seg_x1, $centre_x + $window)}]
                set start $lo
                set first_span [expr {max(0, [lsearch -sorted -integer -index 0 -bisect $spans $lo])}]
                foreach span [concat [lrange $spans $first_span end] [list [list $hi $hi]]] {
                    lassign $span span_x0 span_x1
                    if {$span_x1 <= $start} continue
                    if {$span_x0 > $hi} { set span_x0 $hi }
                    set gap_end [expr {min($span_x0, $hi)}]
                    # Site-aligned x nearest the centre that fits in [start, gap_end]
                    set first [expr {$seg_x0 + ($start - $seg_x0 + $site_dbu - 1) / $site_dbu * $site_dbu}]
                    set last [expr {$seg_x0 + ($gap_end - $width - $seg_x0) / $site_dbu * $site_dbu}]
                    if {$last >= $first} {
                        set want [expr {$seg_x0 + ($centre_x - $width / 2 - $seg_x0) / $site_dbu * $site_dbu}]
                        set x [expr {min(max($want, $first), $last)}]
                        set cost [expr {abs($x + $width / 2 - $centre_x) + $cost_y}]
                        if {$cost < $best_cost} {
                            set best_cost $cost
                            set best [list $x $row_y $orient $cost]
                        }
                    }
                    set start [expr {max($start, $span_x1)}]
                    if {$start >= $hi} break
                }
            }
        }
    }
    return $best
}

# Islands
# The flops go first, as the widest cells with M2 of their own, and the ties last.
set db [ord::get_db]
set removed_fill 0
set spare_list {}
set island 0
set tie_nets {}
foreach centre $centres {
    set name [format "spare_i%02d" $island]
    set centre_x [expr {round([lindex $centre 0] * $dbu)}]
    set centre_y [expr {round([lindex $centre 1] * $dbu)}]
    set low [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    lappend tie_nets $low $high
    set spread 0
    foreach entry $spare_mix {
        lassign $entry kind master_name count tie
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spare: no master $master_name" }
        for {set k 0} {$k < $count} {incr k} {
            set cell_name [expr {$count > 1 ? "${name}_$kind$k" : "${name}_$kind"}]
            set place [free_place $centre_x $centre_y [$master getWidth]]
            if {$place eq ""} { error "spare: no room for $cell_name near the centre of $name" }
            lassign $place x row_y orient cost
            set spread [expr {max($spread, $cost)}]
            set inst [odb::dbInst_create $block $master $cell_name]
            $inst setOrient $orient
            $inst setLocation $x $row_y
            $inst setPlacementStatus PLACED
            block_span $row_y $x [expr {$x + [$master getWidth]}]

            # Fill and decaps under the cell come out.
            set box [$inst getBBox]
            set kept {}
            foreach fill $fill_by_row($row_y) {
                set fill_box [$fill getBBox]
                if {[$fill_box xMax] <= [$box xMin] || [$fill_box xMin] >= [$box xMax]} {
                    lappend kept $fill
                } else {
                    odb::dbInst_destroy $fill
                    incr removed_fill
                }
            }
            set fill_by_row($row_y) $kept

            # Inputs to the island's tie net of the entry, the tie cells' outputs to their own nets
            set tie_pins {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set iterm [$inst findITerm [$mterm getName]]
                switch [$mterm getIoType] {
                    INPUT { $iterm connect [expr {$tie eq "high" ? $high : $low}] }
                    OUTPUT {
                        if {$kind eq "tielo"} { $iterm connect $low }
                        if {$kind eq "tiehi"} { $iterm connect $high }
                    }
                }
            }
            lappend spare_list [list $cell_name $master_name $name [expr {double($x) / $dbu}] \
                [expr {double($row_y) / $dbu}] [$inst getOrient] [[lindex $tie_nets [expr {$tie eq "high" ? "end" : "end-1"}]] getName]]
        }
    }
    puts [format "SPARE %s centre (%.2f, %.2f) cells within %.2f um" $name \
        [lindex $centre 0] [lindex $centre 1] [expr {double($spread) / $dbu}]]
    incr island
}
puts "SPARE cells [llength $spare_list], fill and decaps removed $removed_fill"

# Placement check with every start cell locked
set spare_names {}
foreach entry $spare_list { dict set spare_names [lindex $entry 0] 1 }
# Taps and end caps are already locked and stay so.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $spare_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Wires of the start nets, to find any that the router touches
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
array set start_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set start_wires([$net getName]) [wire_shapes $net]
}

# Tie nets only
# The router rips up neighbours of a new net to clear its own violations, whatever the wire type.
# Every start net is therefore held as a special net for the route, with each wire shape copied
# as a special shape, and given back its own wire afterwards.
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
puts "SPARE start nets held [llength $held]"

set_routing_layers -signal $signal_layers -clock M5-M7
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
detailed_route -output_drc $report_dir/drc.rpt -verbose 1

foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}

set tie_names {}
foreach net $tie_nets { dict set tie_names [$net getName] 1 }
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $tie_names $name]} continue
    if {![info exists start_wires($name)] || $start_wires($name) ne [wire_shapes $net]} { lappend rerouted $name }
}
puts "SPARE tie nets routed [llength $tie_nets], start nets rerouted [llength $rerouted]"
foreach name [lrange $rerouted 0 19] { puts "SPARE rerouted $name" }
set unrouted 0
foreach net $tie_nets {
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} { error "spare: $unrouted tie nets without wires" }

# Fill for the gaps beside the spares
set fill_cells {}
foreach vt {L SL R} {
    foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${fill}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set changed 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
        incr changed
    }
}
if {$changed} { error "spare: $changed start cells changed place, orientation or status" }

write_db $report_dir/fse_spare.odb
write_def $report_dir/fse_spare.def
write_verilog $report_dir/fse_spare.v

# Spare list: instance, cell, island, place (um), orientation, tie net
set file [open $report_dir/spares.tsv w]
puts $file "# instance\tcell\tisland\tx\ty\torientation\ttie_net"
foreach entry $spare_list {
    lassign $entry cell_name master_name island_name x y orient net_name
    puts $file [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $cell_name $master_name $island_name $x $y $orient $net_name]
}
close $file
set file [open $report_dir/change.txt w]
puts $file "islands $island_count"
puts $file "cells [llength $spare_list]"
puts $file "tie_nets [llength $tie_nets]"
puts $file "rerouted [llength $rerouted] $rerouted"
puts $file "fill_removed $removed_fill"
close $file
