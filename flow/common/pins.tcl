# Edge pin placement

proc pin_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# y ranges covered by supply wires on a layer, widened by a clearance
proc supply_spans {layer_name clearance} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] ne $layer_name } {
          continue
        }
        lappend spans [list [expr {[pin_um [$box yMin]] - $clearance}] \
          [expr {[pin_um [$box yMax]] + $clearance}]]
      }
    }
  }
  return $spans
}

# Slots for pins on a vertical die edge: {y layer} on every step-th track of
# each horizontal layer between y_low and y_high, clear of supply wires on
# that layer, sorted by y.
proc edge_pin_slots {y_low y_high layers step} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set clearance [expr {2 * [pin_um [$layer getSpacing]] + [pin_um [$layer getWidth]]}]
    set spans [supply_spans $layer_name $clearance]
    set index 0
    foreach track [$grid getGridY] {
      set y [pin_um $track]
      if { $y < $y_low || $y > $y_high } {
        continue
      }
      if { [incr index] % $step } {
        continue
      }
      set blocked 0
      foreach span $spans {
        if { $y >= [lindex $span 0] && $y <= [lindex $span 1] } {
          set blocked 1
          break
        }
      }
      if { !$blocked } {
        lappend slots [list $y $layer_name]
      }
    }
  }
  return [lsort -real -index 0 $slots]
}

# Place pins in order, south to north, spread evenly over the slots. An empty
# name in the list keeps a slot free between groups.
proc place_edge_pins {edge pins slots} {
  set count [llength $pins]
  set available [llength $slots]
  if { $count > $available } {
    error "place_edge_pins: $count pins for $available slots"
  }
  set die [[ord::get_db_block] getDieArea]
  set length 0.4
  set x [expr {$edge eq "east" ? [pin_um [$die xMax]] - $length / 2 : [pin_um [$die xMin]] + $length / 2}]
  set tech [[ord::get_db] getTech]
  for {set index 0} {$index < $count} {incr index} {
    set name [lindex $pins $index]
    if { $name eq "" } {
      continue
    }
    set slot [expr {$count > 1 ? int(round(double($index) * ($available - 1) / ($count - 1))) : 0}]
    lassign [lindex $slots $slot] y layer_name
    set width [pin_um [[$tech findLayer $layer_name] getWidth]]
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] \
      -pin_size [list $length $width] -force_to_die_boundary
  }
}
