# Macro placement
#
# Data flows north to south. The fill unit sits in the upper row next to the AXI pins, so
# the banks that take the most fill writes go there: all six fovea banks (a base row every
# output row) and the four middle-ring base banks. The middle coarse and periphery banks,
# which are refilled least often, take the lower row. Each facing pair holds two banks that
# share a lane return port (base rows y and y+2, or the two coarse banks), so the port mux
# and both bank slices sit in the channel between them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macros by query
set banks {}
set outputs {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        dict set banks $index $inst
        set bank_master [$inst getMaster]
    } elseif {$master eq "fakeram7_64x256" && [regexp {u_buf([01])} [$inst getName] -> index]} {
        dict set outputs $index $inst
        set output_master [$inst getMaster]
    }
}
if {[dict size $banks] != 18 || [dict size $outputs] != 2} {
    error "expected 18 ring banks and 2 output macros, found [dict size $banks] and [dict size $outputs]"
}
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set output_width [expr {double([$output_master getWidth]) / $dbu}]

# Channel widths
# Five upper channels share what the upper row leaves after ten banks and the fill unit.
# The lower row also holds the output pair, so its four channels may come out narrower.
proc snap {value} { expr {floor($value / $::site_width) * $::site_width} }
set upper_channel [snap [expr {($core_width - 10 * $bank_width - $fill_width_min) / 5}]]
set fill_width [expr {$core_width - 10 * $bank_width - 5 * $upper_channel}]
set lower_channel [snap [expr {min($upper_channel, \
    ($core_width - 8 * $bank_width - 2 * $output_width - $output_channel) / 4)}]]
set lower_gap [expr {($core_width - 8 * $bank_width - 2 * $output_width - $output_channel - 4 * $lower_channel) / 2}]
if {$lower_channel < 4 * $halo_x} {
    error [format "core width %.3f leaves lower channels of %.3f um" $core_width $lower_channel]
}
puts [format "FLOORPLAN channels %.3f um upper, %.3f um lower, fill width %.3f um, lower gaps %.3f um" \
    $upper_channel $lower_channel $fill_width $lower_gap]

proc place_pair {first second x y channel first_orient second_orient} {
    place_macro -macro_name [$first getName] -location [list $x $y] -orientation $first_orient
    set x [expr {$x + $::bank_width + $channel}]
    place_macro -macro_name [$second getName] -location [list $x $y] -orientation $second_orient
    lappend ::mouths [list [expr {$x - $channel}] $x]
    return [expr {$x + $::bank_width}]
}

# Upper row, pins facing into each channel
set mouths {}
set upper_y [expr {$top - $bank_height}]
set x $left
foreach pair {{0 2} {1 3}} {
    set x [place_pair [dict get $banks [lindex $pair 0]] [dict get $banks [lindex $pair 1]] $x $upper_y $upper_channel MY R0]
}
set fill_left $x
set x [expr {$x + $fill_width}]
set fill_right $x
foreach pair {{4 5} {6 8} {7 9}} {
    set x [place_pair [dict get $banks [lindex $pair 0]] [dict get $banks [lindex $pair 1]] $x $upper_y $upper_channel MY R0]
}
set upper_mouths $mouths

# Lower row, flipped so the read data pins face the centre band
set mouths {}
set x $left
foreach pair {{10 11} {12 14}} {
    set x [place_pair [dict get $banks [lindex $pair 0]] [dict get $banks [lindex $pair 1]] $x $bottom $lower_channel R180 MX]
}
set x [expr {$x + $lower_gap}]
set output_left $x
place_macro -macro_name [[dict get $outputs 0] getName] -location [list $x $bottom] -orientation MY
set x [expr {$x + $output_width + $output_channel}]
place_macro -macro_name [[dict get $outputs 1] getName] -location [list $x $bottom] -orientation R0
set x [expr {$x + $output_width}]
set output_right $x
set x [expr {$x + $lower_gap}]
foreach pair {{13 15} {16 17}} {
    set x [place_pair [dict get $banks [lindex $pair 0]] [dict get $banks [lindex $pair 1]] $x $bottom $lower_channel R180 MX]
}
set lower_mouths $mouths

foreach inst [concat [dict values $banks] [dict values $outputs]] {
    $inst setPlacementStatus FIRM
}

# Channel mouths
# Soft blockages keep the placer from filling the mouths, where the read data of both
# banks turns into the centre band.
set band_bottom [expr {$bottom + $bank_height}]
set band_top [expr {$top - $bank_height}]
foreach mouth $upper_mouths {
    create_blockage -soft -region [list [lindex $mouth 0] [expr {$band_top - $mouth_depth}] [lindex $mouth 1] $band_top]
}
foreach mouth $lower_mouths {
    create_blockage -soft -region [list [lindex $mouth 0] $band_bottom [lindex $mouth 1] [expr {$band_bottom + $mouth_depth}]]
}
