# Layout pictures of the routed design, drawn by OpenROAD from the final DEF

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FSE_BUILD)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
             fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$lef.lef
}
read_def $build/final/fse_final.def

# Cells, macros and signal wires, with the supply grid and fill left out
foreach {width name} {1100 fse_final_small.png 3000 fse_final.png} {
    save_image -width $width \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Layers/M8 false} \
        -display_option {Layers/M9 false} \
        -display_option {Instances/Physical/* false} \
        -display_option {Misc/Instances/Pins false} \
        $build/final/$name
}
