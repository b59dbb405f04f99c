# bootes_agu scan shift mode

source /opt/signoff/sdc.tcl

set core_period 937.5
set fab_period 1250.0
set ref_period 7500.0
set scan_period 10000.0

# Clocks

create_clock -name ref_clk -period $ref_period [get_ports ref_clk]

# The PLL multiplies ref_clk by FB_DIV (8) and compensates its own delay, so
# the core clock is generated on the PLL output pin and reaches the registers
# through the core clock mux.
create_generated_clock -name core_clk -source [get_ports ref_clk] -multiply_by 8 \
  [get_pins u_pll/CLK_OUT]

create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# The forwarded core clock carries scan_clk through the core clock mux
create_generated_clock -name core_clk_out -source [get_ports scan_clk] \
  -master_clock scan_clk -divide_by 1 [get_ports core_clk_out]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode

# Shift mode: the clock muxes pass scan_clk and the reset synchronizers are held off
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# The clock muxes are AND-OR gates, whose functional leg the timer does not
# cut from the select alone, so the PLL and fabric clocks stop at their outputs.
set_sense -type clock -stop_propagation -clocks [get_clocks {core_clk fab_clk}] \
  [get_pins {u_core_clk_mux.u_mux/Y u_fab_clk_mux.u_mux/Y}]

# Variation, drive and load

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Slew limit at every pin, the kit cells' input limit (320 ps). The views of
# the slices and the PLL give their pins none, and without it the slices'
# reset OR drove the four rst_n pins at 365 ps at SS with no repair (top run
# 24, global route).
set_max_transition 320 [current_design]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Scan ports, scan_clk, 50%

set scan_ports [at_mean_arrival scan_clk]
set_input_delay -max [expr {0.50 * $scan_period}] {*}$scan_ports [get_ports {scan_in[*]}]
set_input_delay -min 0 {*}$scan_ports [get_ports {scan_in[*]}]
set_output_delay -max [expr {0.50 * $scan_period}] {*}$scan_ports [get_ports {scan_out[*]}]
set_output_delay -min 0 {*}$scan_ports [get_ports {scan_out[*]}]

# Functional ports while shifting

# Nothing captures a functional input and nothing reads a functional output
# while the chains shift, so these ports take no budget in this mode. Their
# paths are bounded by one scan period instead.
set data_in [get_ports {noc_wr_valid noc_wr_addr[*] noc_wr_data[*] noc_wr_scale[*] tok_valid tok_data[*]
  tile_ready wt_in[*] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set data_out [get_ports {noc_wr_ready tok_ready tile_valid tile_data[*] tile_exp[*] tile_mask[*] tile_end
  tile_last tile_error[*] wt_out[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_max_delay $scan_period -ignore_clock_latency -from $data_in
set_max_delay $scan_period -ignore_clock_latency -to $data_out
# Hold is not checked on the functional ports while shifting
set_false_path -hold -from $data_in
set_false_path -hold -to $data_out

# Resets and PLL lock

# core_rst_n is asynchronous. It clears the core reset synchronizer and is
# synchronized into the fabric domain, so its paths are bounded by one core
# period rather than timed against a clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Hold is not checked on the asynchronous core reset
set_false_path -hold -from [get_ports core_rst_n]

# fab_rst_n is asynchronous and clears the fabric reset synchronizer; its
# paths are bounded by one fabric period.
set_max_delay $fab_period -ignore_clock_latency -from [get_ports fab_rst_n]
# Hold is not checked on the asynchronous fabric reset
set_false_path -hold -from [get_ports fab_rst_n]

# LOCK is asynchronous to every clock. It joins core_rst_n ahead of the core
# reset synchronizer and is synchronized into the fabric domain, so it is
# bounded like the core reset.
set_max_delay $core_period -ignore_clock_latency -from [get_pins u_pll/LOCK]
# Hold is not checked on the asynchronous lock output
set_false_path -hold -from [get_pins u_pll/LOCK]
