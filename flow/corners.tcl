# Kit views with the slow and fast corners, for the stages after placement

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }

# The macros have one typical view, read into both corners.
define_corners ss ff
foreach corner {ss ff} process {SS FF} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        foreach vt {LVT SLVT} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
        }
    }
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*]
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}
