# Clock slew at the typical corner, by threshold swaps on the routed database
#
# Sign-off holds every register clock pin to 60 ps of slew at each corner,
# and the typical corner can bind where the flow, which times the slow and
# fast corners, sees nothing (top run 25: 60.8 ps at TT on two registers of
# an entry queue row, behind an ICGx8DC copy with ten registers). The
# driver of each clock pin over CLOCK_SLEW_TARGET (ps) at the typical corner
# takes the next faster flavour of its footprint, R to L to SL, which keeps
# every wire; the step is repeated while a driver can still be swapped.
# A swap moves the clock arrival of its registers by a few picoseconds, so
# setup and hold are judged again by sign-off and flat timing.

source $::env(SCRIPTS_DIR)/load.tcl
set input $::env(ECO_INPUT)
set output $::env(RESULTS_DIR)/6_1_fill.odb
set spef_in $::env(ECO_SPEF_IN)
set target [expr {[info exists ::env(CLOCK_SLEW_TARGET)] ? $::env(CLOCK_SLEW_TARGET) : 57.0}]
if { $::env(CORNERS) ne "typical" } {
  error "clock_slew: CORNERS is $::env(CORNERS), the step times the typical corner alone"
}
if { ![file readable $spef_in] } {
  error "clock_slew: no parasitics of the routed database in $spef_in"
}
load_design $input [file rootname $input].sdc
read_spef $spef_in
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
read_spef $spef_in

proc slew_say {text} {
  puts "clock_slew: $text"
}

# register clock pins over the target, with their worst slew in ps
proc over_target { target } {
  set over {}
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if { $value ne "" && $value > $slew } {
        set slew $value
      }
    }
    if { $slew > $worst } {
      set worst $slew
    }
    if { $slew > $target } {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return [list $worst $over]
}

set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set swapped 0
for { set round 1 } { $round <= 3 } { incr round } {
  lassign [over_target $target] worst over
  slew_say [format "round %d: worst register clock slew %.1f ps, %d pins over %.1f ps" \
    $round $worst [llength $over] $target]
  if { [llength $over] == 0 } {
    break
  }
  set drivers {}
  foreach item $over {
    lassign $item name slew
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set changed 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    set next ""
    foreach {from to} $faster {
      if { [string match "*$from" $master] } {
        set next [string range $master 0 end-[string length $from]]$to
        break
      }
    }
    if { $next eq "" || [llength [get_lib_cells -quiet */$next]] == 0 } {
      slew_say "$name: $master has no faster flavour"
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$next] 0]
    slew_say "$name: $master to $next"
    incr changed
  }
  if { $changed == 0 } {
    break
  }
  incr swapped $changed
}
lassign [over_target $target] worst over
slew_say [format "after: worst register clock slew %.1f ps, %d pins over %.1f ps, %d cells swapped" \
  $worst [llength $over] $target $swapped]
if { $swapped == 0 } {
  slew_say "unchanged"
  exit 0
}
orfs_write_db $output
slew_say "wrote $output"
