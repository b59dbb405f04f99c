# agu_slice scan shift mode

source /opt/signoff/sdc.tcl

# scan clock
set period 10000
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their delays carry a 10% derate
# in place of 5%.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# test inputs
# Hold scan mode and scan enable high for shift: every flop takes its scan
# input, clock gates are open, the memories are disabled and the internal
# reset is held off.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets against the mean clock arrival at the slice registers
#
# The scan ports take the budgets derived from the top (doc/budgets.rst,
# estimates from the tree databases of top run 9 and slice run I), as the
# -min and -max in percent of the period.
set outside [at_mean_arrival scan_clk]

proc constrain_inputs {ports early late} {
  upvar outside outside period period
  set_input_delay {*}$outside -max [expr {$late / 100.0 * $period}] [get_ports $ports]
  set_input_delay {*}$outside -min [expr {$early / 100.0 * $period}] [get_ports $ports]
}

proc constrain_outputs {ports early late} {
  upvar outside outside period period
  set_output_delay {*}$outside -max [expr {$late / 100.0 * $period}] [get_ports $ports]
  set_output_delay {*}$outside -min [expr {$early / 100.0 * $period}] [get_ports $ports]
}

# scan chains
constrain_inputs {scan_in[*]} 0 63
constrain_outputs {scan_out[*]} 0 62

# functional ports
# These are quiet during shift, and keep the first guess of 65% on the scan
# clock so that no register or port is left unconstrained.
constrain_inputs {rst_n} 0 65
constrain_inputs {wr_valid wr_bank[*] wr_row[*] wr_data[*] wr_scale[*] wr_token[*]} 0 65
constrain_inputs {rd_valid rd_bank[*] rd_row[*] rd_tag[*] rd_beat[*] rd_token[*]} 0 65
constrain_inputs {sc_valid sc_bank[*] sc_row[*] sc_tag[*]} 0 65
constrain_outputs {sc_ret_valid sc_ret_ok sc_ret_scale[*] sc_ret_tile[*]} 0 65
constrain_inputs {ex_valid ex_tile[*] ex_scale[*]} 0 65
constrain_inputs {dr_head[*]} 0 65
constrain_outputs {dr_valid dr_data[*] dr_error} 0 65
constrain_inputs {cfg_bias[*] cfg_inject[*]} 0 65
constrain_outputs {st_parity st_sparity st_token st_nan st_scale st_tag} 0 65
