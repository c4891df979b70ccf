# Floorplan: outline, macros, pins, rows and taps

source flow/settings.tcl
source flow/read_kit.tcl
read_verilog $build/synth/fse_synth.v
link_design fse_top
read_sdc $flow_sdc

# Outline from the expected routed area
# routed = (synthesized cells + scan swap per flop) x (1 + clock tree and repair growth)
# core = (routed + macros) / utilization, and the die keeps 1.5:1 with the core margin around it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFFHQN* [$master getName]]} { incr flops }
    }
}
set routed_area [expr {($cell_area + $scan_swap_area * $flops) * (1.0 + $growth)}]
set core_target [expr {($routed_area + $macro_area) / $utilization}]
if {[llength $fixed_die]} {
    lassign $fixed_die die_width die_height
    set core_height [expr {$die_height - 2.0 * $core_margin}]
} else {
    # (aspect h - 2m)(h - 2m) = core_target, solved for the die height h
    set b [expr {-2.0 * $core_margin * ($aspect + 1.0)}]
    set c [expr {4.0 * $core_margin * $core_margin - $core_target}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
    set core_height [expr {ceil(($die_height - 2.0 * $core_margin) / $row_height) * $row_height}]
    set die_height [expr {$core_height + 2.0 * $core_margin}]
    set die_width [expr {round($aspect * $die_height / $site_width) * $site_width}]
}
set core_width [expr {$die_width - 2.0 * $core_margin}]
set left $core_margin
set bottom $core_margin
set right [expr {$die_width - $core_margin}]
set top [expr {$die_height - $core_margin}]
puts [format "FLOORPLAN cells %.1f um2, %d flops, macros %.1f um2" $cell_area $flops $macro_area]
puts [format "FLOORPLAN routed cells %.1f um2 at %.0f%% growth, core target %.1f um2" \
    $routed_area [expr {100 * $growth}] $core_target]
puts [format "FLOORPLAN die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}] \
    [expr {100.0 * ($routed_area + $macro_area) / ($core_width * $core_height)}]]

# A fixed die cannot grow with the cells, so the expected routed area must fit the utilization.
if {[llength $fixed_die]} {
    set budget [expr {$utilization * $core_width * $core_height - $macro_area}]
    puts [format "FLOORPLAN fixed die: routed cells %.1f um2 expected, %.1f um2 allowed" $routed_area $budget]
    if {$routed_area > $budget} {
        error [format "expected routed cells of %.1f um2 exceed the %.1f um2 that %.0f%% of the fixed core allows" \
            $routed_area $budget [expr {100 * $utilization}]]
    }
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $left $bottom $right $top] -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/macros.tcl
source flow/pins.tcl

# Rows and taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $halo_x -halo_width_y $halo_y

write_db $build/floorplan/fse_floorplan.odb
