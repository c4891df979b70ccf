# Layout picture of the routed design with its spare cells, drawn by OpenROAD from the spare DEF

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FSE_BUILD)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
             fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$lef.lef
}
read_def $build/spare/fse_spare.def

# Die area only
# The islands are marked afterwards by scripts/mark_islands.py, which maps microns to pixels
# from the die and the picture width, so the picture must have no margin around the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area {}
foreach edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    lappend area [expr {double($edge) / $dbu}]
}

# Cells, macros and signal wires, with the supply grid and fill left out
save_image -area $area -width 1100 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Pins false} \
    $build/spare/fse_spare_small.png
