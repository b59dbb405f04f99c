# Repair after global routing
#
# The flow's own repair after global routing is left out at both levels
# (config.mk): at the top its hold repair did not end in run 9, and in the
# slice the setup repair took the hold buffers off the inputs that the hold
# repair then put back. Without any repair, top run 14 reached
# sign-off with 278 pins over the slew limit (a repaired net left driven by
# an INVx1 over 160 um), setup -110 ps at SS where the tree step's estimate
# had met it (u_write_path.claim_valid, a select net of 256 loads), and
# hold -71 ps at FF. Here the same repairs run on the global route's
# parasitics, one at a time and each bounded, and the changed nets are
# routed again. Setup repair removes no buffer, so that it cannot undo the
# tree step's hold buffers. GRT_REPAIR lists the steps: design, setup, hold.

source [file join [file dirname [info script]] legalize.tcl]

set steps {design setup hold}
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
# Each hold move reroutes its nets globally, about 3 s a move at the top, so
# the hold step ends after GRT_HOLD_ITERATIONS moves.
set hold_iterations [expr {[info exists ::env(GRT_HOLD_ITERATIONS)] ? $::env(GRT_HOLD_ITERATIONS) : 400}]
if { [info exists ::env(GRT_REPAIR)] } {
  set steps $::env(GRT_REPAIR)
}

proc grt_report {label} {
  estimate_parasitics -global_routing
  puts "post_grt: $label, worst of both corners:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/post_grt_$label.drv
  set count 0
  set stream [open $::env(REPORTS_DIR)/post_grt_$label.drv]
  while { [gets $stream line] >= 0 } {
    if { [regexp {\(VIOLATED\)} $line] } {
      incr count
    }
  }
  close $stream
  puts "post_grt: $label $count slew and capacitance violations"
}

# move the new and resized cells into legal places and route their nets again
proc grt_legalize {label} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$label.rpt
  check_placement -verbose
}

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
grt_report before

# repair_design leaves a constant net alone, and the functional constraints
# hold scan_mode at 0, so the scan_mode inverter drove the memory enables or
# the clock mux selects with a 0.75 to 0.83 ns slew in both modes (slice
# run K, top run 15, first global route). The ports in GRT_FREE_PORTS are
# freed for this step and held at 0 again after it.
set free_ports {scan_mode}
if { [info exists ::env(GRT_FREE_PORTS)] } {
  set free_ports $::env(GRT_FREE_PORTS)
}
if { "design" in $steps } {
  foreach port $free_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  foreach port $free_ports {
    set_case_analysis 0 [get_ports $port]
  }
  grt_legalize design
  grt_report design
}
if { "setup" in $steps } {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 50 -skip_buffer_removal -verbose
  grt_legalize setup
  grt_report setup
}
if { "hold" in $steps } {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -max_passes 50 -max_iterations $hold_iterations -verbose
  grt_legalize hold
  grt_report hold
}
