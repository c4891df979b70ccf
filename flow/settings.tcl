# Flow settings by stage (um unless noted)

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FSE_BUILD)
set threads $::env(FSE_THREADS)

# Speed grade: 1350 for release 1.3, 1500 for release 2.3
set grade 1350
if {[info exists ::env(FSE_GRADE)]} { set grade $::env(FSE_GRADE) }
if {$grade == 1350} {
    set flow_sdc constraints/fse_flow.sdc
    set mode_sdc {func constraints/fse_func.sdc shift constraints/fse_shift.sdc}
} elseif {$grade == 1500} {
    set flow_sdc constraints/fse_1500_flow.sdc
    set mode_sdc {func constraints/fse_1500_func.sdc shift constraints/fse_shift.sdc}
} else {
    error "unknown speed grade $grade"
}

# Kit
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef]
set lib_dir $platform/lib/NLDM
set slow_libs {}
foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach vt {LVT SLVT} {
        lappend slow_libs [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
# RVT buffers only for the port driving cell of the constraints
lappend slow_libs [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
lappend slow_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib
set dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHLx* ICGx*}

# Floorplan
# Both grades keep the die and the pins of release 1.2, so that the abstract stays the same. With an
# empty fixed_die and pin_table the floorplan sizes the die from the synthesized area and places pins
# by interface, as it did for release 1.1.
set fixed_die {345.492 230.31}
set pin_table flow/pins_release_1_2.txt
set utilization 0.62
set aspect 1.5
# Growth from the scan netlist to the routed cells, as the routed layouts measured it: 11.3% at
# release 1.1, 11.2% at release 2.0 and 10.3% for the release 1.2 RTL at 1.35 GHz on the fixed die.
# The die of release 1.1 was sized with 16%; with both grades on that die the figure only checks
# that the synthesized area fits, so it keeps two points above the largest measured growth.
set growth 0.13
set scan_swap_area 0.07
set core_margin 1.08
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set fill_width_min 30.0
set output_channel 12.96
set halo_x 2.16
set halo_y 1.08
set mouth_depth 8.1
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M7
set clock_layers M2-M7

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan swap
set tie_low_cell TIELOx1_ASAP7_75t_L
set tie_group 16

# Placement
set place_density 0.60
set setup_margin 0

# Clock tree
# The always-on root delay, a chain of always_on_delay_cell behind the always-on root, aims
# always_on_offset earlier than the gated core tree's middle arrival by the placement estimate,
# which reads the FF corner. The stage and the offset are chosen so that the routed paths between
# the always-on and gated core trees have about equal setup and hold skew at SS (runs: port_fixes).
# At 1.35 GHz one BUFx4 (LVT) stage takes about 15 ps by the estimate and 24 ps routed at SS. At
# 1.5 GHz that stage took 31 ps routed at SS, a step too coarse for the limit, so the grade takes a
# BUFx6f (SLVT) stage: about 8 ps by the estimate and 17 ps routed at SS. Aimed 3 ps late, one such
# stage lands closest to the aim for an always-on tree from 4 to 12 ps early by the estimate.
if {$grade == 1500} {
    set always_on_offset -3.0
    set always_on_delay_cell BUFx6f_ASAP7_75t_SL
} else {
    set always_on_offset -10.0
    set always_on_delay_cell BUFx4_ASAP7_75t_L
}
