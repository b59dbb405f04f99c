# Probe: clock pin slew by leaf driver after global routing, and the slew
# that a larger leaf driver would give
#
# Run on a build folder's 5_1_grt.odb through the run script, one corner
# loaded, for example
#   flow/run_agu_slice.sh run RUN_SCRIPT=runs/probes/clock_leaf_sizing.tcl \
#     RUN_LOG_NAME_STEM=probe_leaf_sizing CORNERS=typical
# It reads the flow's constraints against the tree and estimates parasitics
# from the global route. Each clock net that reaches a register clock pin
# over PROBE_SLEW ps (50 unless set) is listed with its driver, fanout and
# wire length. Each such driver is then swapped, in this session only, for
# the next larger buffer of its family, and the new worst slew is printed.
# Nothing is written.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing

set threshold [expr {[info exists ::env(PROBE_SLEW)] ? $::env(PROBE_SLEW) : 50}]
set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

# worst register clock pin slew on each net
proc net_slews {} {
  set slews [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew eq "INF" } {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if { ![dict exists $slews $net] || $slew > [dict get $slews $net] } {
      dict set slews $net $slew
    }
  }
  if { ![dict size $slews] } {
    error "probe_leaf_sizing: no clock pin with a slew"
  }
  return $slews
}

set before [net_slews]
set worst 0
dict for {net slew} $before {
  set worst [expr {max($worst, $slew)}]
}
puts [format "probe_leaf_sizing: %d clock nets, worst %.1f ps" [dict size $before] $worst]

set block [ord::get_db_block]
set listed {}
dict for {net slew} $before {
  if { $slew <= $threshold } {
    continue
  }
  set db_net [sta::sta_to_db_net [get_nets $net]]
  set driver [$db_net getFirstOutput]
  if { $driver eq "NULL" } {
    puts "probe_leaf_sizing: $net has no driver"
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set box [$db_net getTermBBox]
  set length [expr {([$box dx] + [$box dy]) / 1000.0}]
  set sinks [expr {[llength [$db_net getITerms]] - 1}]
  puts [format "probe_leaf_sizing: %-50s %6.1f ps  %-28s %3d sinks  %6.1f um" $net $slew $master $sinks $length]
  lappend listed [list $net $inst $master]
}

# one size up, in this session only
set swapped 0
foreach item $listed {
  lassign $item net inst master
  regexp {^([A-Za-z0-9]+)_(ASAP7.*)$} $master -> family suffix
  set index [lsearch -exact $ladder $family]
  if { $index < 0 || $index == [llength $ladder] - 1 } {
    puts "probe_leaf_sizing: $master has no larger buffer in the ladder"
    continue
  }
  set bigger [[ord::get_db] findMaster "[lindex $ladder [expr {$index + 1}]]_$suffix"]
  if { $bigger eq "NULL" } {
    puts "probe_leaf_sizing: no [lindex $ladder [expr {$index + 1}]]_$suffix"
    continue
  }
  $inst swapMaster $bigger
  incr swapped
}
estimate_parasitics -global_routing
set after [net_slews]
foreach item $listed {
  lassign $item net inst master
  puts [format "probe_leaf_sizing: %-50s %6.1f -> %6.1f ps (%s -> %s)" $net \
    [dict get $before $net] [dict get $after $net] $master [[$inst getMaster] getName]]
}
set worst 0
set over 0
dict for {net slew} $after {
  set worst [expr {max($worst, $slew)}]
}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if { $slew ne "" && $slew ne "INF" && $slew > 60 } {
    incr over
  }
}
puts [format "probe_leaf_sizing: %d drivers one size up, worst %.1f ps, %d pins over 60 ps" $swapped $worst $over]
