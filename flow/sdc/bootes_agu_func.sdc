# bootes_agu functional mode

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

# The forwarded core clock, generated on its port from the PLL output
create_generated_clock -name core_clk_out -source [get_pins u_pll/CLK_OUT] \
  -master_clock core_clk -divide_by 1 [get_ports core_clk_out]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode

# Functional mode: the clock muxes pass the PLL and fabric clocks
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan enable off, clock gates follow their enables.
# The implementation flow's repair reads these constraints with
# TOP_SHIFT_REPAIR set, which leaves scan enable free, so that the scan
# paths between flops of one clock tree are timed too and get their hold
# repair; sign-off times shift mode in bootes_agu_shift.sdc.
set shift_repair [expr {[info exists ::env(TOP_SHIFT_REPAIR)] && $::env(TOP_SHIFT_REPAIR)}]
if { !$shift_repair } {
  set_case_analysis 0 [get_ports scan_en]
}
# The clock muxes are AND-OR gates, whose scan leg the timer does not cut from
# the select alone, so scan_clk is stopped at their outputs in this mode.
set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] \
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

# The timing view is written with ideal port drive, because
# write_timing_model would count the driving cell into every arc.
set timing_view [expr {[info exists ::env(TOP_TIMING_VIEW)] && $::env(TOP_TIMING_VIEW)}]
if { !$timing_view } {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# NoC writes, core_clk, 50%

set core_ports [at_mean_arrival core_clk]
set noc_in [get_ports {noc_wr_valid noc_wr_addr[*] noc_wr_data[*] noc_wr_scale[*]}]
set_input_delay -max [expr {0.50 * $core_period}] {*}$core_ports $noc_in
set_input_delay -min 0 {*}$core_ports $noc_in
set_output_delay -max [expr {0.50 * $core_period}] {*}$core_ports [get_ports noc_wr_ready]
set_output_delay -min 0 {*}$core_ports [get_ports noc_wr_ready]

# Token lists, core_clk, 45%

set tok_in [get_ports {tok_valid tok_data[*]}]
set_input_delay -max [expr {0.45 * $core_period}] {*}$core_ports $tok_in
set_input_delay -min 0 {*}$core_ports $tok_in
set_output_delay -max [expr {0.45 * $core_period}] {*}$core_ports [get_ports tok_ready]
set_output_delay -min 0 {*}$core_ports [get_ports tok_ready]

# Tile output, core_clk, 40%

set tile_out [get_ports {tile_valid tile_data[*] tile_exp[*] tile_mask[*] tile_end tile_last tile_error[*]}]
set_input_delay -max [expr {0.40 * $core_period}] {*}$core_ports [get_ports tile_ready]
set_input_delay -min 0 {*}$core_ports [get_ports tile_ready]
set_output_delay -max [expr {0.40 * $core_period}] {*}$core_ports $tile_out
set_output_delay -min 0 {*}$core_ports $tile_out

# Weight bus, core_clk, 50%

set_input_delay -max [expr {0.50 * $core_period}] {*}$core_ports [get_ports {wt_in[*]}]
set_input_delay -min 0 {*}$core_ports [get_ports {wt_in[*]}]
set_output_delay -max [expr {0.50 * $core_period}] {*}$core_ports [get_ports {wt_out[*]}]
set_output_delay -min 0 {*}$core_ports [get_ports {wt_out[*]}]

# AHB-Lite slave, fab_clk, 50%

set fab_ports [at_mean_arrival fab_clk]
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay -max [expr {0.50 * $fab_period}] {*}$fab_ports $ahb_in
set_input_delay -min 0 {*}$fab_ports $ahb_in
set_output_delay -max [expr {0.50 * $fab_period}] {*}$fab_ports $ahb_out
set_output_delay -min 0 {*}$fab_ports $ahb_out

# Crossings between fab_clk and core_clk

# Register accesses cross by a request and acknowledge through two-flop
# synchronizers while address, data and read data are held. Each crossing
# path is held to one core period so that no bit lags its synchronized
# control by more than a destination cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Hold is not checked across the asynchronous boundary, the synchronizers
# absorb it. In shift mode both domains run on scan_clk, so the same paths
# become paths of one clock with a hold check (bootes_agu_shift.sdc): top
# run 15 missed it by 57.9 ps at FF on 44 of them (u_reg_crossing.req_q to
# u_req_sync.meta, acc_wdata to u_core_regs), which the flow had not timed.
# For the flow's repair (TOP_SHIFT_REPAIR) the hold check stays: the
# closest edges of the two clocks coincide, as in shift mode, and the fabric
# tree is balanced to the core tree's depth (clock_trunk.tcl).
if { !$shift_repair } {
  set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
}

# Scan ports

# With scan_en low nothing captures scan data and nothing reads scan_out, so
# the scan ports take no budget in this mode. Like the asynchronous inputs,
# they are bounded by one core period instead.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Hold is not checked on the unused scan ports. For the flow's repair, the
# ports get the shift mode's hold budget (bootes_agu_shift.sdc), counted
# from the core clock's mean arrival, since the scan clock takes the core
# clock's tree while shifting.
if { $shift_repair } {
  set_input_delay -min 0 {*}$core_ports [get_ports {scan_in[*]}]
  set_output_delay -min 0 {*}$core_ports [get_ports {scan_out[*]}]
} else {
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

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

# DR-8 reset gating

# noc_wr_ready, tok_ready and tile_valid are ANDed with the core reset
# synchronizer's output, so they fall as soon as the reset asserts, through the
# synchronizer's asynchronous clear, with no clock edge. The clocked path from
# that synchronizer to these ports never carries a transition: at the release
# edge each port's own register (ready_q in the write path and the entry queue,
# valid_q in the tile output) is still held low by the same reset, and it
# rises one edge later at the earliest, on its own timed path.
set_false_path -from [get_cells {u_core_rst_sync.stage2*}] \
  -to [get_ports {noc_wr_ready tok_ready tile_valid}]
