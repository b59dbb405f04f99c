# Spread of stacked clock cells after the tree is built
#
# The tree builder moves each clock gate to the centre of its sinks and roots
# the gate's subtree there. The entry queue's 64 row gates share one sink
# region, since the placer lays each of the 27 bit columns across all rows,
# so the gates, their subtree root buffers and the leaf buffers of both
# halves land on three points. In top run 11, 107 clock cells stood in one
# 10 um bin and 65 in the next, and detailed routing kept 123 of its 126
# markers of the fifth iteration there (runs/top-route.rst, run 11).
#
# Here clock cells (clock gates and the tree builder's buffers) are counted
# in square bins of CLOCK_SPREAD_BIN um. From a bin holding more than
# CLOCK_SPREAD_MAX of them, the excess moves to the nearest bins with room,
# measured from the centre of the moved cell's loads: a gate together with
# the single root buffer that it drives, any other buffer on its own. A bin
# is a target only if it lies wholly inside the core and clear of blocks
# and full placement blockages by CLOCK_SPREAD_CLEARANCE um. The cells are
# placed on a grid inside the target bin and legalized afterwards.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin_um [expr {[info exists ::env(CLOCK_SPREAD_BIN)] ? $::env(CLOCK_SPREAD_BIN) : 10.0}]
set bin_max [expr {[info exists ::env(CLOCK_SPREAD_MAX)] ? $::env(CLOCK_SPREAD_MAX) : 24}]
set clearance [expr {[info exists ::env(CLOCK_SPREAD_CLEARANCE)] ? $::env(CLOCK_SPREAD_CLEARANCE) : 2.0}]
set bin [expr {round($bin_um * $dbu)}]

proc spread_is_clock_cell {inst} {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    return 1
  }
  return [expr {[string match clkbuf_* [$inst getName]] && [string match BUF* $master]}]
}

proc spread_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# centre of the cells and pins that a net drives, in dbu
proc spread_load_centre {net driver} {
  set sx 0.0
  set sy 0.0
  set n 0
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] eq $driver || ![$iterm isInputSignal] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr n
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set sx [expr {$sx + [$box xCenter]}]
    set sy [expr {$sy + [$box yCenter]}]
    incr n
  }
  if { $n == 0 } {
    return {}
  }
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc spread_bin_of {x y} {
  upvar 1 bin bin
  return [list [expr {int(floor(double($x) / $bin))}] [expr {int(floor(double($y) / $bin))}]]
}

# Units: a gate with the root buffer it alone drives, or a buffer alone
set units {}
set paired {}
foreach inst [$block getInsts] {
  if { ![spread_is_clock_cell $inst] || [$inst isFixed] } {
    continue
  }
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [spread_output_net $inst]
  set cells [list $inst]
  if { $net ne "NULL" } {
    set loads [lmap iterm [$net getITerms] {
      if { [$iterm getInst] eq $inst || ![$iterm isInputSignal] } { continue }
      $iterm getInst
    }]
    if { [llength $loads] == 1 && [spread_is_clock_cell [lindex $loads 0]] \
         && ![string match ICG* [[[lindex $loads 0] getMaster] getName]] } {
      lappend cells [lindex $loads 0]
      dict set paired [[lindex $loads 0] getName] 1
    }
  }
  lappend units $cells
}
foreach inst [$block getInsts] {
  if { ![spread_is_clock_cell $inst] || [$inst isFixed] || [string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  if { [dict exists $paired [$inst getName]] } {
    continue
  }
  lappend units [list $inst]
}

# Occupancy of each bin, counted in cells
set occupancy [dict create]
set members [dict create]
foreach unit $units {
  lassign [[lindex $unit 0] getLocation] x y
  set key [spread_bin_of $x $y]
  dict incr occupancy $key [llength $unit]
  dict lappend members $key $unit
}

# Bins clear of blocks and full placement blockages
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend keepouts [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100 } {
    lappend keepouts [$blockage getBBox]
  }
}
set margin [expr {round($clearance * $dbu)}]
proc spread_bin_usable {key} {
  upvar 1 bin bin core core keepouts keepouts margin margin
  lassign $key bx by
  set x0 [expr {$bx * $bin}]
  set y0 [expr {$by * $bin}]
  set x1 [expr {$x0 + $bin}]
  set y1 [expr {$y0 + $bin}]
  if { $x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax] } {
    return 0
  }
  foreach box $keepouts {
    if { $x1 + $margin > [$box xMin] && $x0 - $margin < [$box xMax] \
         && $y1 + $margin > [$box yMin] && $y0 - $margin < [$box yMax] } {
      return 0
    }
  }
  return 1
}

set worst_before 0
dict for {key count} $occupancy {
  if { $count > $worst_before } {
    set worst_before $count
    set worst_key $key
  }
}

# Move the excess of each overfull bin, the unit whose loads lie farthest
# from the bin first
set moved_units 0
set moved_cells 0
set usable_cache [dict create]
set placed_in [dict create]
foreach key [lsort [dict keys $occupancy]] {
  set excess [expr {[dict get $occupancy $key] - $bin_max}]
  if { $excess <= 0 } {
    continue
  }
  lassign $key bx by
  set cx [expr {($bx + 0.5) * $bin}]
  set cy [expr {($by + 0.5) * $bin}]
  set ranked {}
  foreach unit [dict get $members $key] {
    set last [lindex $unit end]
    set net [spread_output_net $last]
    set centre [expr {$net eq "NULL" ? {} : [spread_load_centre $net $last]}]
    if { $centre eq {} } {
      lassign [$last getLocation] lx ly
      set centre [list $lx $ly]
    }
    lassign $centre ax ay
    lappend ranked [list [expr {hypot($ax - $cx, $ay - $cy)}] $ax $ay $unit]
  }
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if { $excess <= 0 } {
      break
    }
    lassign $entry distance ax ay unit
    set size [llength $unit]
    # nearest usable bin with room, by distance from the loads' centre
    lassign [spread_bin_of $ax $ay] ux uy
    set target {}
    for {set ring 0} {$ring <= 8 && $target eq {}} {incr ring} {
      set best {}
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if { max(abs($dx), abs($dy)) != $ring } {
            continue
          }
          set cand [list [expr {$ux + $dx}] [expr {$uy + $dy}]]
          if { $cand eq $key } {
            continue
          }
          set count [expr {[dict exists $occupancy $cand] ? [dict get $occupancy $cand] : 0}]
          if { $count + $size > $bin_max } {
            continue
          }
          if { ![dict exists $usable_cache $cand] } {
            dict set usable_cache $cand [spread_bin_usable $cand]
          }
          if { ![dict get $usable_cache $cand] } {
            continue
          }
          lassign $cand tx ty
          set d [expr {hypot(($tx + 0.5) * $bin - $ax, ($ty + 0.5) * $bin - $ay)}]
          if { $best eq {} || $d < [lindex $best 0] } {
            set best [list $d $cand]
          }
        }
      }
      if { $best ne {} } {
        set target [lindex $best 1]
      }
    }
    if { $target eq {} } {
      puts "clock_spread: no bin with room near [[lindex $unit 0] getName]"
      continue
    }
    # grid slots of five columns and five rows inside the target bin
    lassign $target tx ty
    set slot [expr {[dict exists $placed_in $target] ? [dict get $placed_in $target] : 0}]
    dict set placed_in $target [expr {$slot + 1}]
    set sx [expr {$tx * $bin + round((0.5 + ($slot % 5) * $bin_um / 5.0) * $dbu)}]
    set sy [expr {$ty * $bin + round((0.5 + (($slot / 5) % 5) * $bin_um / 5.0) * $dbu)}]
    set row 0
    foreach inst $unit {
      $inst setLocation $sx [expr {$sy + $row * round(0.27 * $dbu)}]
      $inst setPlacementStatus PLACED
      incr row
    }
    dict incr occupancy $key [expr {-$size}]
    dict incr occupancy $target $size
    incr excess -$size
    incr moved_units
    incr moved_cells $size
  }
}

set worst_after 0
dict for {key count} $occupancy {
  if { $count > $worst_after } {
    set worst_after $count
    set worst_after_key $key
  }
}
puts [format "clock_spread: %d clock cells in %d units, fullest %.0f um bin %d at (%.0f, %.0f) um" \
  [tcl::mathop::+ {*}[lmap u $units {llength $u}]] [llength $units] $bin_um $worst_before \
  [expr {[lindex $worst_key 0] * $bin_um}] [expr {[lindex $worst_key 1] * $bin_um}]]
puts [format "clock_spread: moved %d units, %d cells; fullest bin now %d at (%.0f, %.0f) um, limit %d" \
  $moved_units $moved_cells $worst_after \
  [expr {[lindex $worst_after_key 0] * $bin_um}] [expr {[lindex $worst_after_key 1] * $bin_um}] $bin_max]
if { $worst_after > $bin_max } {
  error "clock_spread: a bin still holds $worst_after clock cells, more than $bin_max"
}
detailed_placement
estimate_parasitics -placement
