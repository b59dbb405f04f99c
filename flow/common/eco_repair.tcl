# Repair on the routed database
#
# The flow leaves out repair after global routing (SKIP_INCREMENTAL_REPAIR),
# because the global router's incremental pass after it did not end, so the
# routed layout keeps the slew and hold misses that only its own wires show.
# This stage repairs them on the routed database with its extracted
# parasitics at the slow and fast corners together:
#
#   1. read the routed wires' parasitics, which eco_extract.tcl wrote in a
#      session of its own (extracting in this session left the detailed
#      router with 2,849 broken nets), and the constraints against them;
#   2. buffer the output ports that the scan chains left driven by a flop;
#   3. repair slew, capacitance and fanout, then setup and hold, the last
#      hold misses with plain buffers;
#   4. legalize the new and resized cells alone, the rest locked;
#   5. take the wires off every net whose pins changed and route again,
#      incrementally, then place the filler cells again.
#
# ECO_INPUT names the routed database (default 5_route.odb in RESULTS_DIR),
# ECO_OUTPUT the database written (default 6_1_fill.odb), and ECO_REPORT a
# folder for the parasitics read (input.spef) and the figures. The flow's own SDC
# (FLOW_SDC_FILE) is read after the tree, as in the tree step.

source $::env(SCRIPTS_DIR)/load.tcl
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$::env(RESULTS_DIR)/6_1_fill.odb"}]
set report_dir [expr {[info exists ::env(ECO_REPORT)] ? $::env(ECO_REPORT) : "$::env(REPORTS_DIR)/eco"}]
file mkdir $report_dir
load_design $input [file rootname $input].sdc
source [file join [file dirname [info script]] legalize.tcl]

set block [ord::get_db_block]

proc eco_say {text} {
  puts "eco: $text"
}

# Worst setup and hold slack at each corner (in the SDC's unit, ps), slew and capacitance misses.
# The fanout count is left out: OpenSTA's fanout check crashes on this
# database (SIGSEGV in sta::CheckFanouts::check).
proc eco_figures {label} {
  set lines {}
  foreach name [sta::get_scenes] {
    set setup [sta::worst_slack -scene $name -max]
    set hold [sta::worst_slack -scene $name -min]
    lappend lines [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $label $name $setup $hold]
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  lappend lines "$label: $slew slew, $cap capacitance misses"
  foreach line $lines {
    eco_say $line
  }
  return $lines
}

set spef_in $report_dir/input.spef
if { ![file readable $spef_in] } {
  error "eco: no parasitics of the routed database in $spef_in"
}
foreach name [sta::get_scenes] {
  read_spef -corner $name $spef_in
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
# a load set after the parasitics is timed wrongly until they are read again
foreach name [sta::get_scenes] {
  read_spef -corner $name $spef_in
}
set before [eco_figures before]

# Record what each net connects and where, to find the nets whose pins the
# repair changed or moved.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  dict set signatures [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers

# 5 needs the global router's incremental session open before any change
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "all"}]
if { $reroute ni {all changed guides} } {
  error "eco: ECO_REROUTE is all, changed or guides, not $reroute"
}
if { $reroute in {changed guides} } {
  source $::env(FASTROUTE_TCL)
  source_step_tcl PRE GLOBAL_ROUTE
  # A database written by an earlier repair pass can hold global routes
  # that reach only part of a net's pins: top run 23's second pass stopped
  # in its setup repair on one (RSZ-0074, 1 of 13 pins). With
  # ECO_FRESH_GUIDES set, the whole design is routed globally again first;
  # the detailed wires stay, and only the changed nets are routed again.
  if { [info exists ::env(ECO_FRESH_GUIDES)] && $::env(ECO_FRESH_GUIDES) } {
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    eco_say "fresh global routes for every net"
  }
  global_route -start_incremental
}

# Edits of the design's own (ECO_EDIT_TCL, a list of scripts) come first,
# inside the global router's incremental session, so that the cells they
# resize or move are legalized and their nets routed again with the
# repair's changes.
if { [info exists ::env(ECO_EDIT_TCL)] } {
  foreach script $::env(ECO_EDIT_TCL) {
    source $script
  }
}

# 2. Output ports that a flop drives directly, as the stitched scan chains
# leave scan_out, get a buffer beside the port.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  if { ![$driver_master isSequential] } {
    continue
  }
  # The port keeps its net, which bears its name, and the flop and any
  # other loads move to a new one: moving the port instead leaves a net
  # named as the port inside the block, and the written netlist then drives
  # the port twice (top run 16, post_global_route.tcl's ports step).
  set name "eco_port_buf_[string map {[ _ ] _} [$bterm getName]]"
  set inst [odb::dbInst_create $block $buffer_master $name]
  set inner_net [odb::dbNet_create $block "eco_port_net_[string map {[ _ ] _} [$bterm getName]]"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$inst findITerm A] connect $inner_net
  [$inst findITerm Y] connect $net
  set box [lindex [$bterm getBPins] 0]
  set pin_box [$box getBBox]
  $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  incr port_buffers
}
eco_say "$port_buffers output ports buffered"

# 3. Repair. The routed wires move once more when routed again: keep a tenth of the
# slew and capacitance limits in hand.
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
repair_design_helper

# repair_design passes over nets that case analysis holds constant, such as
# the scan mode's inverter to the memories' chip enables (0.74 ns of slew on
# slice run J), which sign-off still judges. Each driver of a pin still over
# its slew limit takes the strongest cell of its own function.
proc eco_size_slew_drivers {report_dir} {
  report_check_types -max_slew -violators > $report_dir/repair_slew.rpt
  set drivers [dict create]
  set channel [open $report_dir/repair_slew.rpt]
  while { [gets $channel line] >= 0 } {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  close $channel
  set sized 0
  foreach inst_name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $inst_name]
    if { $inst eq "NULL" } {
      continue
    }
    set master [[$inst getMaster] getName]
    # INVx1_ASAP7_75t_R: function INV, drive x1, flavour R
    if { ![regexp {^(INV|BUF)x([0-9p]+)(f?)_ASAP7_75t_(\w+)$} $master -> function drive suffix flavour] } {
      eco_say "slew driver $inst_name ($master) has no stronger cell of its kind, left"
      continue
    }
    set strongest [expr {$function eq "INV" ? "INVx8_ASAP7_75t_$flavour" : "BUFx12f_ASAP7_75t_$flavour"}]
    if { $master eq $strongest } {
      continue
    }
    replace_cell $inst_name $strongest
    eco_say "slew driver $inst_name from $master to $strongest"
    incr sized
  }
  return $sized
}
set slew_sized [eco_size_slew_drivers $report_dir]
eco_say "$slew_sized slew drivers sized up"
repair_timing_helper -setup
# The hold buffers are freed as in the tree step, for the hold repair alone:
# freed before repair_design, they served it as wire repeaters (top run 20's
# second pass drove a 15 fF scan wire with an HB1xp67, wire30746, 0.363 ns
# of slew at SS).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold -max_buffer_percent 10

# A hold buffer costs about three times its fast-corner delay at the slow
# corner. Where the repair stops with misses left because each one would
# break setup there (RSZ-0064; top run 20's NoC inputs, with 80 ps of
# setup slack and two hold buffers already), plain buffers, which cost
# about twice their fast delay, take the rest.
set hold_left 0
foreach name [sta::get_scenes] {
  if { [sta::worst_slack -scene $name -min] < 0 } {
    set hold_left 1
  }
}
if { $hold_left } {
  eco_say "hold misses left after the hold buffers, repaired with plain buffers"
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing_helper -hold -max_buffer_percent 10
}

# 4. Legalize the new and resized cells alone.
set locked {}
set placed {}
set new 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    incr new
  }
  if { [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend placed $inst
  }
}
eco_say "[llength $locked] cells locked, $new new"
# ECO_NEW_PADDING sites (0 unless set) stay free at each side of a new or
# resized cell. Top run 24's pass put its hold buffers against locked
# registers, and its router then stopped on one register's D pin with no
# access point (DRT-1231).
set padding [expr {[info exists ::env(ECO_NEW_PADDING)] ? $::env(ECO_NEW_PADDING) : 0}]
if { $padding > 0 } {
  set padded {}
  foreach inst $placed {
    set sta_inst [sta::find_instance [$inst getName]]
    if { $sta_inst ne "NULL" && $sta_inst ne "" } {
      lappend padded $sta_inst
    }
  }
  if { [llength $padded] != [llength $placed] } {
    error "eco: [expr {[llength $placed] - [llength $padded]}] moved cells not found for padding"
  }
  if { [llength $padded] } {
    set_placement_padding -instances $padded -left $padding -right $padding
  }
  eco_say "[llength $padded] new or resized cells padded by $padding sites"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# 5. Take the signal wires off and route again with the flow's settings:
# every net (ECO_REROUTE all, the default), or only the nets whose pins
# changed or moved (ECO_REROUTE changed), for a repair of a few cells on a
# large routed block. On slice run J the second left the router at 2,789
# violations after 958 changed nets; the first took 33 iterations there.
# On slice run N, 243 changed nets stopped the router in its first
# iteration with DRT-1231 (no access point) at the scan enable pin of a
# register that the repair had not touched, among the kept wires. With
# ECO_REROUTE guides, the changed nets get new guides as with changed,
# every other net keeps its global route, and every signal wire is taken
# off, so that the detailed router starts from the guides alone.
set rerouted 0
set changed_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]}]
  if { $changed } {
    incr rerouted
    lappend changed_nets $net
  }
  if { $reroute in {all guides} || $changed } {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
eco_say "$rerouted nets changed by the repair; routed again: $reroute"
# Pins that stopped an earlier attempt with DRT-1231 (no access point) on a
# net the repair had not touched: their nets' wires are taken off as well,
# and the nets are routed again from their kept guides (ECO_REROUTE_PINS_FILE,
# a line each, instance/pin as the router names them; flow/run_bootes_agu.sh).
# A file, since the names hold characters that make would expand.
set freed 0
if { [info exists ::env(ECO_REROUTE_PINS_FILE)] && $::env(ECO_REROUTE_PINS_FILE) ne "" } {
  set pins_file [open $::env(ECO_REROUTE_PINS_FILE)]
  set pin_lines [split [string trim [read $pins_file]] "\n"]
  close $pins_file
  foreach pin $pin_lines {
    set pin [string trim $pin]
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if { $cut < 1 || $inst eq "NULL" } {
      error "eco: ECO_REROUTE_PINS_FILE names no instance in $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "eco: ECO_REROUTE_PINS_FILE names no connected pin in $pin"
    }
    set wire [[$iterm getNet] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr freed
  }
  eco_say "$freed nets of pins without access point routed again from their guides"
}
if { $reroute eq "all" } {
  source_step_tcl PRE GLOBAL_ROUTE
  global_route -congestion_report_file $report_dir/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
} else {
  # the changed nets get guides from the incremental session opened before
  # the repair; the untouched nets keep their guides, and their wires too
  # unless ECO_REROUTE is guides
  global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
}
# Slice run I's route from nothing needed 33 iterations; on slice run J one
# marker stood from the 22nd iteration on, and the router's iterations past
# the 40th took 8 minutes each. Routing therefore ends after 36 iterations,
# and any marker left is for sign-off's routing check to report.
set end_iteration [expr {[info exists ::env(ECO_ROUTE_END_ITERATION)] ? $::env(ECO_ROUTE_END_ITERATION) : 36}]
# A marker report after every iteration shows where a slow route stands
# (on slice run I the stage ran at one thread's pace from its ninth
# iteration, and nothing told where).
detailed_route -output_drc $report_dir/drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter $end_iteration
set violations [detailed_route_num_drvs]
eco_say "$violations routing violations after the ECO's detailed route"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set summary [open $report_dir/summary.txt w]
foreach line $before {
  puts $summary $line
}
puts $summary "port buffers $port_buffers, nets routed again $rerouted, routing violations $violations"
close $summary

# Edits that change names alone (ECO_LAST_TCL, a list of scripts) come
# last, since a renamed cell would send its nets to the router again.
if { [info exists ::env(ECO_LAST_TCL)] } {
  foreach script $::env(ECO_LAST_TCL) {
    source $script
  }
}

orfs_write_db $output
eco_say "wrote $output"

