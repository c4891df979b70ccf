# Clock tree and repair after it

source flow/settings.tcl
source flow/corners.tcl
read_db $build/place/fse_place.odb

# Supply pins of cells added since the grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
read_sdc $flow_sdc
source $platform/setRC.tcl
# The platform prices clock wire at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set site_dbu [expr {round($site_width * $dbu)}]
set clock_buffer BUFx12_ASAP7_75t_SL

# Tree nets on upper layers; register leaves keep the signal layers.
set_routing_layers -clock M5-M7

proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} { return $row }
    }
    error "no row at $x $y"
}

# Root gates at the die centre
# They stand side by side on one row, half, core and quarter from west to east.
set roots {}
foreach inst [$block getInsts] {
    if {[regexp {u_gate_(core|half|quarter).u_icg$} [$inst getName] -> domain]} {
        dict set roots $domain $inst
    }
}
if {[dict size $roots] != 3} { error "expected three root clock gates, found [dict keys $roots]" }
set row [row_at $centre_x $centre_y]
set row_box [$row getBBox]
set gate_width [[[dict get $roots core] getMaster] getWidth]
set span [expr {3 * $gate_width}]
set x [expr {[$row_box xMin] + (($centre_x - $span / 2 - [$row_box xMin]) / $site_dbu) * $site_dbu}]
# Step east past any tap cell in the way.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$row_box yMin] && [$box xMax] > $x && [$box xMin] < $x + $span} {
        set x [$box xMax]
    }
}
foreach domain {half core quarter} {
    set inst [dict get $roots $domain]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus LOCKED
    set x [expr {$x + $gate_width}]
}

# Always-on root beside the gates
# The always-on registers get a root buffer of their own next to the three gates, so all four
# trees share the trunk from the port and its delay earns common-path credit on every crossing.
set port [$block findBTerm clk_core]
set port_y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2}]
set port_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
set trunk_loads {}
foreach domain {half core quarter} {
    lappend trunk_loads [get_pins -of_objects [get_cells [[dict get $roots $domain] getName]] -filter "name == CLK"]
}
set root_clocks [lmap pin $trunk_loads { get_full_name $pin }]
set always_on_loads {}
foreach pin [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] {
    if {[get_full_name $pin] ni $root_clocks} { lappend always_on_loads $pin }
}
set gates_x_um [expr {double([lindex [[dict get $roots half] getLocation] 0]) / $dbu}]
set gates_y_um [expr {double([lindex [[dict get $roots half] getLocation] 1]) / $dbu}]
set always_on_root [insert_buffer -buffer_cell $clock_buffer -load_pins $always_on_loads \
    -location [list [expr {$gates_x_um - 2.0}] $gates_y_um] -buffer_name clk_always_on -net_name clk_always_on]
lappend trunk_loads [get_pins -of_objects $always_on_root -filter "direction == input"]
puts "CTS always-on root drives [llength $always_on_loads] clock pins"

# Shared trunk from the west port to the root gates
# Three BUFx24 at even steps, the first beside the port and the last beside the gates.
set edge_um [expr {double($port_x) / $dbu + 4.0}]
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_stages 3
set trunk {}
set trunk_end_um [expr {(double($centre_x) - 0.08 * ($centre_x - $port_x)) / $dbu}]
for {set stage $trunk_stages} {$stage >= 1} {incr stage -1} {
    set share [expr {double($stage - 1) / ($trunk_stages - 1)}]
    set x_um [expr {$edge_um + ($trunk_end_um - $edge_um) * $share}]
    set y_um [expr {(double($port_y) + ($centre_y - $port_y) * $share) / $dbu}]
    set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $trunk_loads \
        -location [list $x_um $y_um] -buffer_name clk_trunk_$stage -net_name clk_trunk_$stage]
    set trunk [linsert $trunk 0 $buffer]
    set trunk_loads [get_pins -of_objects $buffer -filter "direction == input"]
}
detailed_placement
dict for {domain inst} $roots { $inst setDoNotTouch 1 }
[[$block findBTerm clk_core] getNet] setDoNotTouch 1
foreach buffer $trunk {
    set inst [$block findInst [get_full_name $buffer]]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    set net [[$inst findITerm Y] getNet]
    $net setDoNotTouch 1
    puts [format "CTS trunk %s at %.2f %.2f drives %s" [$inst getName] \
        [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}] [$net getName]]
}
set always_on_inst [$block findInst [get_full_name $always_on_root]]
$always_on_inst setPlacementStatus LOCKED

# Trees
# Wider buffers are allowed on the upper levels, where a BUFx12 drove long wires at 45 ps a stage.
# The extraction rules make the estimates foretell the routed wires.
set_extraction_rules_file $platform/rcx_patterns.rules
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
    -root_buf $clock_buffer -max_skew 40 -apply_ndr none -no_gate_clones -no_inverters

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_min_rise]}] }
    expr {$total / [llength $pins]}
}
# Middle of the earliest and latest arrival
proc middle_arrival {pins} {
    set arrivals [lsort -real [lmap pin $pins { get_property $pin arrival_min_rise }]]
    expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}
}
# A root delay stage taken out again: its loads go back to its input net.
proc remove_stage {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}
# Register and macro clock pins below a tree net, through buffers and clock gates
proc tree_sinks {net} {
    set sinks {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            if {[string match ICG* $master] && [get_name $pin] ne "CLK"} continue
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                lappend sinks {*}[tree_sinks [get_nets -of_objects $out]]
            }
        } else {
            lappend sinks $pin
        }
    }
    return $sinks
}
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# Root delays
# The always-on, half and quarter trees are brought to the gated core tree, the largest, by a chain
# of small buffers right behind their roots (always_on_delay_cell for the always-on tree, BUFx4 for
# the others). The worst launch-to-capture skew between two trees is
# set by their earliest and latest sinks, so the middles of the arrival ranges are matched, not the
# means. A stage stays only when it brings the middles closer, so the chain ends within half a
# stage of the target.
set root_nets [dict create always_on [get_nets -of_objects [get_pins -of_objects $always_on_root -filter "direction == output"]]]
foreach domain {half core quarter} {
    dict set root_nets $domain [get_nets -of_objects [get_pins -of_objects [get_cells [[dict get $roots $domain] getName]] -filter "name == GCLK"]]
}
set sinks [dict create]
dict for {domain net} $root_nets {
    dict set sinks $domain [tree_sinks $net]
    if {![llength [dict get $sinks $domain]]} { error "no sinks found below the $domain root" }
    puts [format "CTS %s tree: %d sinks, early arrival mean %.1f ps, middle %.1f ps" $domain [llength [dict get $sinks $domain]] \
        [mean_arrival [dict get $sinks $domain]] [middle_arrival [dict get $sinks $domain]]]
}
set target [middle_arrival [dict get $sinks core]]
# Routing moves the always-on tree against the gated tree by 5 to 15 ps from this estimate, so its
# target is set apart from the gated tree's middle by always_on_offset (flow/settings.tcl).
set routed_offset [list always_on $always_on_offset half 0.0 quarter 0.0]
set delays {}
foreach domain {always_on half quarter} {
    if {$domain eq "always_on"} {
        set root_input [get_pins -of_objects $always_on_root -filter "direction == input"]
    } else {
        set root_input [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells [[dict get $roots $domain] getName]] -filter "name == GCLK"]] -filter "direction == input"]
    }
    set domain_target [expr {$target - [dict get $routed_offset $domain]}]
    set gap [expr {$domain_target - [middle_arrival [dict get $sinks $domain]]}]
    set stage 0
    while {$gap > 0} {
        incr stage
        if {$stage > 12} { error [format "%s root delay still %.1f ps short after 12 stages" $domain $gap] }
        # The trunk's last net is kept from the tree builder, so it is opened for the insertion alone.
        set trunk_net [[[$block findInst [get_full_name [lindex $trunk end]]] findITerm Y] getNet]
        $trunk_net setDoNotTouch 0
        set delay_cell [expr {$domain eq "always_on" ? $always_on_delay_cell : "BUFx4_ASAP7_75t_L"}]
        set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $root_input \
            -location [list $gates_x_um [expr {$gates_y_um + 1.0 + $stage}]] \
            -buffer_name clk_${domain}_delay_$stage -net_name clk_${domain}_delay_$stage]
        set buffer_inst [$block findInst [get_full_name $buffer]]
        estimate_parasitics -placement
        set new_gap [expr {$domain_target - [middle_arrival [dict get $sinks $domain]]}]
        if {abs($new_gap) >= abs($gap)} {
            puts [format "CTS %s root delay stage %d taken out: %.1f ps off with it, %.1f ps without" $domain $stage $new_gap $gap]
            remove_stage $buffer_inst
            $trunk_net setDoNotTouch 1
            estimate_parasitics -placement
            incr stage -1
            break
        }
        $trunk_net setDoNotTouch 1
        lappend delays $buffer_inst
        set root_input [get_pins -of_objects $buffer -filter "direction == input"]
        set gap $new_gap
    }
    puts [format "CTS %s root delay of %d stages, middle %.1f ps from its target" $domain $stage $gap]
}
foreach inst [concat $always_on_inst $delays] { $inst setDoNotTouch 1 }
detailed_placement

# APB root delay
# In shift mode clk_scan drives both ports, and the APB registers feed core registers through
# the configuration crossing. A chain ahead of the APB tree brings the held set's clock up to the
# clock of the active set, which sits behind a clock gate of the core tree, so those paths need no
# hold buffers. The chain grows a stage at a time until the mean early arrivals meet. In
# functional mode the crossing is asynchronous.
set held_clocks [get_pins -of_objects [get_cells {u_cfg_cdc.held*}] -filter "name == CLK"]
set active_clocks [get_pins -of_objects [get_cells {u_cfg_cdc.active*}] -filter "name == CLK"]
if {![llength $held_clocks] || ![llength $active_clocks]} { error "no registers of the configuration crossing" }
set apb_root [get_pins -of_objects [get_nets clk_apb] -filter "direction == input"]
set apb_port [$block findBTerm clk_apb]
set apb_y [expr {([[$apb_port getBBox] yMin] + [[$apb_port getBBox] yMax]) / 2.0 / $dbu}]
set gap [expr {[mean_arrival $active_clocks] - [mean_arrival $held_clocks]}]
set stage_delay 0.0
set stage 0
while {$gap > $stage_delay / 2} {
    incr stage
    if {$stage > 30} { error [format "APB root delay still %.1f ps short after 30 stages" $gap] }
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $apb_root \
        -location [list [expr {4.0 + $stage}] $apb_y] -buffer_name clk_apb_delay_$stage -net_name clk_apb_delay_$stage]
    set apb_root [get_pins -of_objects $buffer -filter "direction == input"]
    estimate_parasitics -placement
    set last_gap $gap
    set gap [expr {[mean_arrival $active_clocks] - [mean_arrival $held_clocks]}]
    set stage_delay [expr {$last_gap - $gap}]
}
puts [format "CTS APB root delay of %d stages, %.1f ps left between held and active clocks" $stage $gap]
detailed_placement

# SRAM clock pins
# The tree builder gives each macro a leaf buffer of its own inside the register tree, so
# macros and their registers are balanced together. A macro straight on a tree net would not be.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]} }] 0]
    puts "CTS macro [$inst getName] on [$net getName] from $driver, [expr {[llength [$net getITerms]] - 1}] loads"
}

write_db $build/cts/fse_cts_tree.odb

# Constraints again, with propagated clocks and port delays from the tree
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
set report_dir $build/cts
file mkdir $report_dir/tree
report_clock_skew -corner ss > $report_dir/tree/skew.txt
report_clock_skew -corner ff -hold >> $report_dir/tree/skew.txt
set report_dir $build/cts/tree
source flow/timing_report.tcl
set report_dir $build/cts

# Repair at both corners: setup at SS, hold at FF
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/timing_report.tcl
report_clock_skew -corner ss > $report_dir/skew.txt
report_clock_skew -corner ff >> $report_dir/skew.txt
report_design_area

write_db $build/cts/fse_cts.odb
