# agu_slice floorplan and scan check

# Holds a placed agu_slice database and the flow settings to the floorplan
# and scan targets. Run from the project root:
#   openroad -no_splash -exit scripts/check_floorplan_slice.tcl
# CHECK_ODB names the database (default: the placed slice) and CHECK_CONFIG
# the flow configuration. Exits 1 on any failure, and when it cannot judge.

set odb_file build/agu_slice/results/3_place.odb
if { [info exists ::env(CHECK_ODB)] } {
  set odb_file $::env(CHECK_ODB)
}
set config_file flow/agu_slice/config.mk
if { [info exists ::env(CHECK_CONFIG)] } {
  set config_file $::env(CHECK_CONFIG)
}
set limits_file signoff/agu_slice.limits.toml

set utilization_target 53.0
set utilization_band 3.0
set channel_limit 10.0
set tap_reach 30.0

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "pass $message"
}
proc stop {message} {
  puts "FAIL $message"
  puts "check_floorplan_slice: could not judge"
  exit 1
}

# simple assignments of a makefile, NAME = value
proc read_make_settings {path} {
  set settings {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}

# one string value of a TOML table
proc read_toml_value {path table key} {
  set channel [open $path]
  set current ""
  set found ""
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^\s*\[([^\]]+)\]\s*$} $line -> name] } {
      set current $name
    } elseif { $current eq $table && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> value] } {
      set found $value
    }
  }
  close $channel
  return $found
}

# settings
foreach path [list $odb_file $config_file $limits_file] {
  if { ![file exists $path] } {
    stop "missing $path"
  }
}
puts "check_floorplan_slice: $odb_file against $config_file"
set settings [read_make_settings $config_file]
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MAX_ROUTING_LAYER} {
  if { ![dict exists $settings $name] } {
    stop "$config_file sets no $name"
  }
}
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set top_layer [read_toml_value $limits_file routing top_layer]
set top_supply_layer [read_toml_value $limits_file routing top_supply_layer]
if { $top_layer eq "" || $top_supply_layer eq "" } {
  stop "$limits_file gives no routing top_layer or top_supply_layer"
}

read_db $odb_file
set block [ord::get_db_block]
if { $block == "NULL" } {
  stop "no block in $odb_file"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
source [file join [file dirname [info script]] .. flow agu_slice plan.tcl]

# sort the instances
set memories {}
set taps {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  if { [$master isBlock] } {
    lappend memories $inst
  } elseif { $type eq "CORE_WELLTAP" } {
    lappend taps $inst
  } elseif { $type in {CORE_SPACER CORE_FEEDTHRU} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]] } {
    continue
  } else {
    lappend cells $inst
  }
}
puts "instances: [llength $memories] memories, [llength $taps] taps and end caps, [llength $cells] cells"
if { $unplaced } {
  stop "$unplaced instances are not placed"
}
if { ![llength $cells] } {
  stop "no standard cells in $odb_file"
}

# memory places and orientations
puts "checking memory places"
if { [catch {set plan [slice_memory_plan]} message] } {
  fail "memory plan: $message"
  set plan {}
}
if { [llength $memories] != [dict size $plan] } {
  fail "[llength $memories] memories, plan has [dict size $plan]"
}
foreach inst $memories {
  set name [$inst getName]
  if { ![dict exists $plan $name] } {
    fail "memory $name is not in the plan"
    continue
  }
  lassign [dict get $plan $name] x y orientation
  set box [$inst getBBox]
  set actual [list [format %.3f [um [$box xMin]]] [format %.3f [um [$box yMin]]] [$inst getOrient]]
  if { abs([lindex $actual 0] - $x) > 0.001 || abs([lindex $actual 1] - $y) > 0.001 || [lindex $actual 2] ne $orientation } {
    fail "memory $name at $actual, planned $x $y $orientation"
  } elseif { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "memory $name is [$inst getPlacementStatus], not fixed"
  }
}

# pin channels, measured between each bank's memories
puts "checking pin channels"
set widest 0.0
dict for {bank roles} [slice_memories] {
  set west [[dict get $roles elem_lo] getBBox]
  set east [[dict get $roles elem_hi] getBBox]
  set channel [expr {[um [$east xMin]] - [um [$west xMax]]}]
  set widest [expr {max($widest, $channel)}]
  if { $channel <= 0 || $channel > $channel_limit } {
    fail "bank $bank pin channel [format %.3f $channel] um, limit $channel_limit um"
  }
}
pass "widest pin channel [format %.3f $widest] um"

# keep-outs: each pair with its channel, and each scale memory, grown by the halo
set keepouts {}
dict for {bank roles} [slice_memories] {
  set west [[dict get $roles elem_lo] getBBox]
  set east [[dict get $roles elem_hi] getBBox]
  set scale [[dict get $roles scale] getBBox]
  lappend keepouts [list [expr {[um [$west xMin]] - $halo_x}] [expr {[um [$west yMin]] - $halo_y}] \
    [expr {[um [$east xMax]] + $halo_x}] [expr {[um [$east yMax]] + $halo_y}]]
  lappend keepouts [list [expr {[um [$scale xMin]] - $halo_x}] [expr {[um [$scale yMin]] - $halo_y}] \
    [expr {[um [$scale xMax]] + $halo_x}] [expr {[um [$scale yMax]] + $halo_y}]]
}

# area of a union of boxes inside a clip box, on the grid of their edges
proc union_area {boxes clip} {
  lassign $clip cx0 cy0 cx1 cy1
  set xs [list $cx0 $cx1]
  set ys [list $cy0 $cy1]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs [expr {min(max($x0, $cx0), $cx1)}] [expr {min(max($x1, $cx0), $cx1)}]
    lappend ys [expr {min(max($y0, $cy0), $cy1)}] [expr {min(max($y1, $cy0), $cy1)}]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xm [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ym [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if { $xm > $x0 && $xm < $x1 && $ym > $y0 && $ym < $y1 } {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# utilization: cells, taps, buffers and clock tree over the core left after
# the keep-outs
puts "checking utilization"
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set core_area [expr {([lindex $core_box 2] - [lindex $core_box 0]) * ([lindex $core_box 3] - [lindex $core_box 1])}]
set free_area [expr {$core_area - [union_area $keepouts $core_box]}]
set cell_area 0.0
foreach inst [concat $cells $taps] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
set message [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2; rows hold %.0f um2), target %.0f%% +- %.0f" \
  $utilization $cell_area $free_area $row_area $utilization_target $utilization_band]

# A database without its clock tree has no tree, hold or repair buffers yet.
# From placement to its routed database, slice run P grew in the ratio below
# (3,217 to 3,925 um2), so a placed area is scaled by it, and the projection
# is held to the target.
set placed_growth 1.22
set tree_cells 0
foreach inst $cells {
  if { [string match clkbuf_* [$inst getName]] } {
    incr tree_cells
  }
}
if { $tree_cells == 0 } {
  set projected [expr {$utilization * $placed_growth}]
  set message [format "utilization %.1f%% before the clock tree, %.1f%% projected at %.3f times the placed area (%.0f um2 of cells over %.0f um2), target %.0f%% +- %.0f" \
    $utilization $projected $placed_growth $cell_area $free_area $utilization_target $utilization_band]
  set utilization $projected
}
if { abs($utilization - $utilization_target) > $utilization_band } {
  fail $message
} else {
  pass $message
}

# no cell inside a keep-out
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      incr intruders
      if { $intruders <= 5 } {
        fail "cell [$inst getName] inside a memory keep-out"
      }
      break
    }
  }
}
if { $intruders > 5 } {
  fail "$intruders cells inside memory keep-outs in all"
}

# signal pins on the east edge, and no pin or wire above the top layers
puts "checking pins and layers"
set die [$block getDieArea]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set top_supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set max_routing [$tech findLayer [dict get $settings MAX_ROUTING_LAYER]]
if { $max_routing == "NULL" || [$max_routing getRoutingLevel] > $top_level } {
  fail "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER] is above $top_layer"
}
set off_edge 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if { $supply } {
        if { $level > $top_supply_level } {
          fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
        continue
      }
      incr signal_pins
      if { $level > $top_level } {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName], above $top_layer"
      }
      if { [$box xMax] != [$die xMax] } {
        incr off_edge
        if { $off_edge <= 5 } {
          fail "pin [$bterm getName] is off the east edge"
        }
      }
    }
  }
  if { ![llength [$bterm getBPins]] } {
    fail "port [$bterm getName] has no pin"
  }
}
if { $off_edge > 5 } {
  fail "$off_edge pins off the east edge in all"
}
pass "$signal_pins signal pins checked"
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $top_supply_level : $top_level}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      if { [[$box getTechLayer] getRoutingLevel] > $limit } {
        fail "net [$net getName] has a wire on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# taps: every cell within reach of a tap in its row
puts "checking taps"
set row_taps {}
foreach tap $taps {
  set box [$tap getBBox]
  dict lappend row_taps [$box yMin] [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
}
set far 0
foreach inst $cells {
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set nearest 1e9
  if { [dict exists $row_taps [$box yMin]] } {
    foreach tap_x [dict get $row_taps [$box yMin]] {
      set nearest [expr {min($nearest, abs($tap_x - $x))}]
    }
  }
  if { $nearest > $tap_reach } {
    incr far
    if { $far <= 5 } {
      fail "cell [$inst getName] is [format %.1f $nearest] um from a tap in its row"
    }
  }
}
if { $far > 5 } {
  fail "$far cells beyond $tap_reach um of a tap in all"
}
set rows_without 0
foreach row [$block getRows] {
  if { ![dict exists $row_taps [[$row getBBox] yMin]] } {
    incr rows_without
  }
}
if { $rows_without } {
  fail "$rows_without rows have no tap"
}
pass "[llength $taps] taps and end caps, $far cells out of reach"

# scan: every flop a scan flop, on scan_en, on a chain from scan_in to scan_out
puts "checking scan"
set scan_flops {}
set plain_flops 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if { [string match SDF* $name] } {
    dict set scan_flops [$inst getName] 0
  } elseif { [regexp {^(DFF|DHL|DLL)} $name] } {
    incr plain_flops
    if { $plain_flops <= 5 } {
      fail "flop [$inst getName] ($name) is not a scan flop"
    }
  }
}
if { $plain_flops > 5 } {
  fail "$plain_flops flops without scan in all"
}
if { ![dict size $scan_flops] } {
  fail "no scan flops"
}
set enable_term [$block findBTerm scan_en]
set enable_net [expr {$enable_term == "NULL" ? "NULL" : [$enable_term getNet]}]

# driver of a net, through buffers and inverters
proc scan_driver {net} {
  while { $net != "NULL" } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "INPUT" } {
          return $bterm
        }
      }
      return "NULL"
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

set chain 0
while { [$block findBTerm "scan_out\[$chain\]"] != "NULL" } {
  set length 0
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set reached ""
  while { 1 } {
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      break
    }
    if { [string match "*dbBTerm*" $driver] } {
      set reached [$driver getName]
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if { ![dict exists $scan_flops $name] || [dict get $scan_flops $name] } {
      break
    }
    dict set scan_flops $name 1
    incr length
    set enable [[$inst findITerm SE] getNet]
    if { $enable_net == "NULL" || $enable == "NULL" || [scan_driver $enable] ne [scan_driver $enable_net] } {
      fail "scan flop $name is not on scan_en"
    }
    set net [[$inst findITerm SI] getNet]
  }
  if { $reached ne "scan_in\[$chain\]" } {
    fail "chain $chain from scan_out\[$chain\] ends after $length flops, not at scan_in\[$chain\]"
  } else {
    pass "chain $chain: $length flops"
  }
  incr chain
}
set off_chain 0
dict for {name seen} $scan_flops {
  if { !$seen } {
    incr off_chain
  }
}
if { $off_chain } {
  fail "$off_chain scan flops are on no chain"
}

if { $failures } {
  puts "check_floorplan_slice: $failures failures"
  exit 1
}
puts "check_floorplan_slice: all checks passed"
exit 0
