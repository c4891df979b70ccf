# Layout picture of the placed design, drawn by OpenROAD from the DEF

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FSE_BUILD)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
             fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$lef.lef
}
read_def $build/place/fse_place.def

# Cells and macros without the supply grid, rails and pin shapes
save_image -width 3000 \
    -display_option {Nets/Power false} \
    -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Pins false} \
    $build/place/fse_place.png
