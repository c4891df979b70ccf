# Scan shift mode (ps, fF)

# Test control
# The chip's clock controller holds scan mode during shift.
set_case_analysis 1 [get_ports scan_mode]
# Shift keeps the scan enable asserted.
set_case_analysis 1 [get_ports scan_en]
# The chip's test controller holds both resets released while it shifts.
set_case_analysis 1 [get_ports {rst_core_n rst_apb_n}]

# clk_scan
create_clock -name clk_scan -period 10000 [get_ports {clk_core clk_apb}]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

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

# Every timed port
# Shift times each port against clk_scan, whatever its functional clock.
set shift_in [get_ports {div_sync disp_vsync rst_core_n rst_apb_n scan_in[*]
    apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]
    axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast axi_rid[*] pix_ready}]
set_input_delay {*}[at_mean_arrival clk_scan] -max 3000 $shift_in
set_input_delay {*}[at_mean_arrival clk_scan] -min 0 $shift_in
set_output_delay {*}[at_mean_arrival clk_scan] -max 3000 [all_outputs]
set_output_delay {*}[at_mean_arrival clk_scan] -min 0 [all_outputs]
