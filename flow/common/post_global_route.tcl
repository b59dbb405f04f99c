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
# tree step's hold buffers. GRT_REPAIR lists the steps: design, setup,
# hold, ports. GRT_SETUP_MARGIN, where set, replaces SETUP_SLACK_MARGIN.
# GRT_SLEW_MARGIN and GRT_CAP_MARGIN (percent, 10 unless set) are the design
# step's margins on the slew and capacitance limits.

source [file join [file dirname [info script]] legalize.tcl]

set steps {design setup hold ports}
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
if { [info exists ::env(GRT_SETUP_MARGIN)] } {
  set setup_margin $::env(GRT_SETUP_MARGIN)
}
set slew_margin [expr {[info exists ::env(GRT_SLEW_MARGIN)] ? $::env(GRT_SLEW_MARGIN) : 10}]
set cap_margin [expr {[info exists ::env(GRT_CAP_MARGIN)] ? $::env(GRT_CAP_MARGIN) : 10}]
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

# End an incremental global route. With GRT_OVERFLOW_LIMIT above 0 (0
# unless set), the route may leave up to that many congested cells, each
# listed in the step's congestion report, for the detailed router; above
# it, or with 0, congestion stops the step as before. Top run 20's hold
# step stopped on three cells of overflow 1 at the corner of a slice
# (GRT-0116, runs/top-route.rst).
proc grt_end_incremental {label} {
  set report $::env(REPORTS_DIR)/congestion_post_$label.rpt
  set limit [expr {[info exists ::env(GRT_OVERFLOW_LIMIT)] ? $::env(GRT_OVERFLOW_LIMIT) : 0}]
  if { $limit <= 0 } {
    global_route -end_incremental -congestion_report_file $report
    return
  }
  file delete $report
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  set cells 0
  if { [file exists $report] } {
    set stream [open $report]
    while { [gets $stream line] >= 0 } {
      if { [string match "violation type:*" $line] } {
        incr cells
      }
    }
    close $stream
  }
  puts "post_grt: $label incremental route left $cells congested cells (limit $limit)"
  if { $cells > $limit } {
    error "post_grt: $label incremental route left $cells congested cells, over the limit of $limit"
  }
}

# move the new and resized cells into legal places and route their nets again
proc grt_legalize {label} {
  global_route -start_incremental
  detailed_placement
  grt_end_incremental $label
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
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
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

# A port whose net meets logic with no buffer between, an input with a load
# that is no buffer or inverter, or an output driven by a cell that is
# neither, gets a buffer beside it (slice run K: ten configuration inputs, which sign-off's
# electrical check lists). The clock ports are the tree's. This comes last:
# buffers at 279 ports (inverters counted as logic, and before the hold
# repair) left the slice's global routing overflowing at its pin edge
# (GRT-0232, slice run L).
proc grt_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}]
}
proc grt_port_buffer {bterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set name "port_buffer_[string map {[ _ ] {}} [$bterm getName]]"
  set inst [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  $inst setLocation [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setPlacementStatus PLACED
  return $inst
}
if { "ports" in $steps } {
  set block [ord::get_db_block]
  set clock_nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_nets [get_full_name $source]
    }
  }
  # inside the global router's incremental session, which must see the new
  # nets created (a buffer made before it crashed its next update, slice run
  # L's first global route)
  global_route -start_incremental
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_nets } {
      continue
    }
    if { [$bterm getIoType] eq "INPUT" } {
      set logic {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && ![grt_is_buffer [$iterm getInst]] } {
          lappend logic $iterm
        }
      }
      if { ![llength $logic] } {
        continue
      }
      set inst [grt_port_buffer $bterm]
      set buffered_net [odb::dbNet_create $block "[$inst getName]_y"]
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $buffered_net
      foreach iterm $logic {
        $iterm disconnect
        $iterm connect $buffered_net
      }
      incr buffered
    } elseif { [$bterm getIoType] eq "OUTPUT" } {
      # A tie cell's constant output needs no buffer.
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || [grt_is_buffer [$driver getInst]] || [string match TIE* [[[$driver getInst] getMaster] getName]] } {
        continue
      }
      # The port keeps its net, which bears the port's name, and the driver
      # and any other loads move to a new net. Moving the port to a new net
      # instead left the old net named as the port inside the block, and the
      # written netlist then drove the port twice, through a loop (top run
      # 16, tile_mask[0]: sign-off's structure, equiv and rtl checks fail).
      set inst [grt_port_buffer $bterm]
      set inner_net [odb::dbNet_create $block "[$inst getName]_a"]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner_net
      }
      [$inst findITerm A] connect $inner_net
      [$inst findITerm Y] connect $net
      incr buffered
    }
  }
  puts "post_grt: $buffered ports buffered"
  detailed_placement
  grt_end_incremental ports
  check_placement -verbose
  grt_report ports
}

