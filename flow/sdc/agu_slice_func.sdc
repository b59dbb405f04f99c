# agu_slice functional mode

source /opt/signoff/sdc.tcl

# core clock
set period 937.5
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
# Hold scan mode and scan enable low, the functional values of the memory
# enables, clock gates and scan multiplexers.
set_case_analysis 0 [get_ports scan_mode]

# The slice's timing view leaves scan enable free, so that one model serves
# both modes at the top, and drives the ports ideally, because
# write_timing_model would count the driving cell into every arc.
set timing_view [expr {[info exists ::env(SLICE_TIMING_VIEW)] && $::env(SLICE_TIMING_VIEW)}]
if { !$timing_view } {
  set_case_analysis 0 [get_ports scan_en]
}

# port drive and load
if { !$timing_view } {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets against the mean clock arrival at the slice registers
#
# Each group's budget is the share of the period that the top takes outside
# the slice, derived from the top's timing by scripts/port_budgets.sh as
# doc/budgets.rst describes: the tree estimates of top run 9 and slice run I,
# widened where the routed tops of runs 20 and 23 take more. The first figure is the -min: the earliest that the top
# changes an input, or the latest that it needs an output held, in percent of
# the period and negative before the edge. The second is the -max.
set outside [at_mean_arrival core_clk]

# The implementation flow's repair reads these constraints with
# SLICE_SHIFT_REPAIR set: each input's earliest change is then the earlier
# of the two modes', so that hold repair also meets shift mode, whose
# inputs change from the edge on (agu_slice_shift.sdc; slice run K missed
# hold at rst_n by 68 ps in shift mode alone). The timing view and sign-off
# keep the functional budgets.
set shift_repair [expr {!$timing_view && [info exists ::env(SLICE_SHIFT_REPAIR)] && $::env(SLICE_SHIFT_REPAIR)}]

proc constrain_inputs {ports early late} {
  upvar outside outside period period shift_repair shift_repair
  if { $shift_repair } {
    set early [expr {min($early, 0)}]
  }
  set_input_delay {*}$outside -max [expr {$late / 100.0 * $period}] [get_ports $ports]
  set_input_delay {*}$outside -min [expr {$early / 100.0 * $period}] [get_ports $ports]
}

proc constrain_outputs {ports early late} {
  upvar outside outside period period
  set_output_delay {*}$outside -max [expr {$late / 100.0 * $period}] [get_ports $ports]
  set_output_delay {*}$outside -min [expr {$early / 100.0 * $period}] [get_ports $ports]
}

# reset
constrain_inputs rst_n 9 60

# write
constrain_inputs {wr_valid wr_bank[*] wr_row[*] wr_data[*] wr_scale[*] wr_token[*]} -1 50

# element read
constrain_inputs {rd_valid rd_bank[*] rd_row[*] rd_tag[*] rd_beat[*] rd_token[*]} -1 45

# scale read and scale return
constrain_inputs {sc_valid sc_bank[*] sc_row[*] sc_tag[*]} -1 34
constrain_outputs {sc_ret_valid sc_ret_ok sc_ret_scale[*] sc_ret_tile[*]} -6 26

# tile exponent
constrain_inputs {ex_valid ex_tile[*] ex_scale[*]} 4 40

# drain
constrain_inputs {dr_head[*]} 3 48
constrain_outputs {dr_valid dr_data[*] dr_error} -2 51

# configuration
constrain_inputs {cfg_bias[*] cfg_inject[*]} 8 57

# status events
constrain_outputs {st_parity st_sparity st_token st_nan st_scale st_tag} -2 36

# scan chains
# With scan enable low nothing captures scan_in and scan_out only follows the
# last flop of its chain, so they keep the first guess of 65%.
constrain_inputs {scan_in[*]} 0 65
constrain_outputs {scan_out[*]} 0 65
