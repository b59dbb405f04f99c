# agu_slice abstract and timing views

# Run once for each corner, with CORNERS set to that corner alone: with
# several corners loaded, every model gets the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(VIEW_SOURCE)
set corner $::env(CORNERS)
set views $::env(VIEW_DIR)
file mkdir $views

load_design $stage.odb $::env(VIEW_SDC).sdc
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# The model would count the clock port's driving cell into every arc, so the
# clock port is driven ideally here.
set_drive 0 [get_ports clk]

# The model carries the slice's own insertion delay, not the source latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name agu_slice_$corner -cell_name agu_slice \
  $views/agu_slice_$corner.lib
puts "views: $views/agu_slice_$corner.lib from $stage"

if { $corner eq "slow" } {
  # Every layer up to M6 carries wires of the slice, so the abstract blocks
  # them whole and the top level crosses the slice on M7 only.
  write_abstract_lef -bloat_occupied_layers $views/agu_slice.lef
  puts "views: $views/agu_slice.lef from $stage"
}
