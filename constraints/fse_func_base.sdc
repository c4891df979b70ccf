# Clocks, budgets and exceptions shared by the func and flow modes (ps, fF)
# The including file sets the grade's figures first (fse_clocks_GRADE.sdc).

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_half and clk_quarter
# Both are generated on the root clock gates' outputs, so every divided edge is a core edge.
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins -hierarchical *u_gate_half?u_icg/GCLK]
create_generated_clock -name clk_quarter -source [get_ports clk_core] -edges {1 2 9} \
    [get_pins -hierarchical *u_gate_quarter?u_icg/GCLK]
set_clock_uncertainty -setup $half_setup [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]
set_clock_uncertainty -setup $quarter_setup [get_clocks clk_quarter]
set_clock_uncertainty -hold 8 [get_clocks clk_quarter]

# clk_apb
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 300 [get_clocks clk_apb]
set_clock_uncertainty -hold 8 [get_clocks clk_apb]

# Uncertainty between clocks
# A pair takes the uncertainty of its capture clock.
foreach {capture setup} [list clk_core $core_setup clk_half $half_setup clk_quarter $quarter_setup clk_apb 300] {
    foreach launch {clk_core clk_half clk_quarter clk_apb} {
        if {$launch eq $capture} continue
        set_clock_uncertainty -setup $setup -from [get_clocks $launch] -to [get_clocks $capture]
        set_clock_uncertainty -hold 8 -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only SRAM views
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl

# Divider phase
set phase_in [get_ports div_sync]
set_input_delay {*}[at_mean_arrival clk_core] -max 300 $phase_in
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $phase_in

# AXI4 read manager
set axi_in [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast axi_rid[*]}]
set axi_out [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arid[*]
    axi_arcache[*] axi_arprot[*] axi_rready}]
set_input_delay {*}[at_mean_arrival clk_half] -max 590 $axi_in
set_input_delay {*}[at_mean_arrival clk_half] -min 0 $axi_in
set_output_delay {*}[at_mean_arrival clk_half] -max 590 $axi_out
set_output_delay {*}[at_mean_arrival clk_half] -min 0 $axi_out

# R beats while the half gate is closed
# u_fill.idle_beat loads only at the core edges of a clk_half edge that the closed gate holds back
# (u_clock_ctrl.half_closed, assertion idle_beat_phase), so its clk_half data has two core cycles,
# as at any clk_half register. The register has this name only after synthesis.
set idle_beat_d [get_pins -quiet {u_fill.idle_beat*/D}]
if {[llength $idle_beat_d]} {
    # Two core cycles of setup from a clk_half edge to the next one, where the register loads
    set_multicycle_path -setup 2 -end -from [get_clocks clk_half] -to $idle_beat_d
    # Hold stays at the clk_half edge that launched the data
    set_multicycle_path -hold 1 -end -from [get_clocks clk_half] -to $idle_beat_d
}

# Display stream
set pix_in [get_ports pix_ready]
set pix_out [get_ports {pix_valid pix_data[*] pix_sof pix_eol}]
set_input_delay {*}[at_mean_arrival clk_quarter] -max 1330 $pix_in
set_input_delay {*}[at_mean_arrival clk_quarter] -min 0 $pix_in
set_output_delay {*}[at_mean_arrival clk_quarter] -max 1330 $pix_out
set_output_delay {*}[at_mean_arrival clk_quarter] -min 0 $pix_out

# APB4 subordinate
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}[at_mean_arrival clk_apb] -max 5000 $apb_in
set_input_delay {*}[at_mean_arrival clk_apb] -min 0 $apb_in
set_output_delay {*}[at_mean_arrival clk_apb] -max 5000 $apb_out
set_output_delay {*}[at_mean_arrival clk_apb] -min 0 $apb_out

# Scan data
# In function mode scan_in reaches only SI pins and scan_out only shows the last flop of a
# chain, so both take the core clock with a small outside budget. Shift mode gives them 3.0 ns.
set scan_data_in [get_ports {scan_in[*]}]
set scan_data_out [get_ports {scan_out[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 150 $scan_data_in
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $scan_data_in
set_output_delay {*}[at_mean_arrival clk_core] -max 150 $scan_data_out
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $scan_data_out

# APB crossings
set core_clocks [get_clocks {clk_core clk_half clk_quarter}]
# APB is asynchronous to the core clocks, so each crossing is bounded to one core period without hold.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_apb] -to $core_clocks
set_false_path -hold -from [get_clocks clk_apb] -to $core_clocks
# Status returns to APB through the same handshake, so it gets the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_clocks -to [get_clocks clk_apb]
set_false_path -hold -from $core_clocks -to [get_clocks clk_apb]

# Asynchronous inputs
set async_in [get_ports {disp_vsync rst_core_n rst_apb_n}]
# Frame sync and resets enter through synchronizers, so they are bounded to one core period without hold.
# The bound ends at registers: the reset bypass for scan reaches the ports only with scan_mode set.
set_max_delay $crossing_bound -ignore_clock_latency -from $async_in -to [all_registers]
set_false_path -hold -from $async_in
