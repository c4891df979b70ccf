# Liberty views of one corner, named by $corner (ss, tt or ff)

set process [dict get {ss SS tt TT ff FF} $corner]
foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach vt {LVT SLVT} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    }
}
# RVT buffers only for the port driving cell of the constraints
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*]
# The SRAMs have one typical view, read at every corner.
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
