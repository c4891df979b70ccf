# Synthesis of fse_top at SS (0.63 V, 100 C) with LVT and SLVT cells
# Words: output folder, NUM_LANES, threads, SDC, then the RTL files in order.

lassign $argv out_dir lanes threads sdc_file
set rtl_files [lrange $argv 4 end]
set_thread_count $threads

# Libraries
# The first library sets the units (ps, fF). The macros' views are in ns and go last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach vt {LVT SLVT} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
# RVT buffers are read only for the port driving cell of the constraints.
read_liberty -dont_use {*_ASAP7_75t_R} [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Cells kept out
# Every flop must have a scan twin (DFFHQN to SDFH), so the Q-output and low-phase
# flops stay out. Scan flops and latches come later from the flow, and the
# smallest drives (x1p, xp) are barred as the platform bars them.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* SDFH* SDFL* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units grouped for counting
# Logic is still optimised across the borders, and the netlist is written flat.
set_keep_hierarchy -all -across -min_size 100

read_rtl -top fse_top -parameter NUM_LANES=$lanes {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Root clock gates
set_dont_touch [get_cells -hierarchical *u_icg]

# Clock gates for register enables
# Shared enables of eight bits or more get a gate in place of their multiplexers, which
# takes about a quarter of the cells of the bank slices and lanes.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 8

synthesize -effort medium
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 5 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/fse_synth.v

