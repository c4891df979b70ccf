# Pin placement by interface

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Clocks, resets, test control and APB on the west, at the centre band
set_io_pin_constraint -region left:$band_bottom-$band_top -pin_names [ports_matching \
    {clk_core clk_apb rst_core_n rst_apb_n div_sync scan_mode scan_en apb_* irq}]

# Scan data on the east, at the centre band
set_io_pin_constraint -region right:$band_bottom-$band_top -pin_names [ports_matching {scan_in* scan_out*}]

# AXI4 read manager on the north, above the fill unit
set_io_pin_constraint -region top:$fill_left-$fill_right -pin_names [ports_matching {axi_*}]

# Display stream and frame sync on the south, below the output macros
set_io_pin_constraint -region bottom:$output_left-$output_right -pin_names [ports_matching {pix_* disp_vsync}]

# The 1.5 GHz grade takes every pin of release 1.2 where it stands, so that its abstract is the same.
if {$pin_table eq ""} {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
    set file [open $pin_table]
    set placed 0
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
        incr placed
    }
    close $file
    set ports [llength [ports_matching *]]
    if {$placed != $ports} { error "$pin_table places $placed pins of $ports ports" }
}
