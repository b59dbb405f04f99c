# bootes_agu floorplan check

# Run from the project root:
#   openroad -no_init -exit scripts/check_floorplan_top.tcl
# TOP_ODB names the placed database (default build/bootes_agu/results/3_place.odb)
# and TOP_CONFIG the flow settings (default flow/bootes_agu/config.mk).
set odb_file build/bootes_agu/results/3_place.odb
if {[info exists ::env(TOP_ODB)]} {
  set odb_file $::env(TOP_ODB)
}
set config_file flow/bootes_agu/config.mk
if {[info exists ::env(TOP_CONFIG)]} {
  set config_file $::env(TOP_CONFIG)
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "check: FAIL $message"
}
proc pass {message} {
  puts "check: ok   $message"
}
proc finish {} {
  global failures
  if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures failures)"
    exit 1
  }
  puts "FLOORPLAN CHECK PASS"
  exit 0
}

foreach file [list $odb_file $config_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
    finish
  }
}
puts "check: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  fail "cannot load $odb_file: $message"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Figures of the plan
set aspect_range {1.2 1.4}
set keepout 8.0
set top_layer_index 7
set tap_distance 30.0
set bottom_ports {noc_wr_* tok_* ahb_* ref_clk fab_clk scan_clk core_clk_out core_rst_n fab_rst_n
  scan_mode scan_en scan_in* scan_out* wt_in*}
set top_ports {tile_* wt_out*}

# Die shape
set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set aspect [expr {$die_w / $die_h}]
set message [format "die %.3f x %.3f um, aspect %.3f" $die_w $die_h $aspect]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  fail "$message, outside $aspect_range"
} else {
  pass $message
}

# Horizontal track offset and pitch of a layer, in database units
proc track_grid {layer} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return {0 0}
  }
  set ys [$grid getGridY]
  return [list [lindex $ys 0] [expr {[lindex $ys 1] - [lindex $ys 0]}]]
}

# Slices: one per quadrant, flush with the outer edge, pin edge toward the spine
set slices {}
set plls {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    agu_slice { lappend slices $inst }
    core_pll { lappend plls $inst }
  }
}
set slices [lmap pair [lsort -dictionary -index 0 [lmap inst $slices {list [$inst getName] $inst}]] {lindex $pair 1}]
if {[llength $slices] != 4} {
  fail "[llength $slices] agu_slice instances, expected 4"
  finish
}
set slice_w [um [[[lindex $slices 0] getMaster] getWidth]]
set slice_h [um [[[lindex $slices 0] getMaster] getHeight]]
set spine_x0 $slice_w
set spine_x1 [expr {$die_w - $slice_w}]
set strip_h [expr {($die_h - 2 * $slice_h) / 2.0}]
set plan {
  {lower_left R0 west lower}
  {lower_right MY east lower}
  {upper_left MX west upper}
  {upper_right R180 east upper}
}
foreach inst $slices entry $plan {
  lassign $entry place orient side level
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  set problems {}
  if {![$inst isPlaced]} {
    lappend problems "not placed"
  }
  if {[$inst getOrient] ne $orient} {
    lappend problems "orientation [$inst getOrient], planned $orient"
  }
  if {$side eq "west" && ![near $x0 0 0.1] || $side eq "east" && ![near $x1 $die_w 0.1]} {
    lappend problems "not flush with the $side die edge"
  }
  if {$level eq "lower" && ![near $y0 $strip_h 0.2] || $level eq "upper" && ![near $y1 [expr {$die_h - $strip_h}] 0.2]} {
    lappend problems "not at the $level pin strip"
  }

  # the signal pins must sit on the edge that faces the spine, on track
  set facing [expr {$side eq "west" ? $x1 : $x0}]
  set off_edge 0
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set pin_x [um [expr {($side eq "west") ? [$pin_box xMax] : [$pin_box xMin]}]]
    if {![near $pin_x $facing 0.5]} {
      incr off_edge
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [track_grid $layer] offset pitch
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {$pitch > 0 && ($centre - $offset) % $pitch != 0} {
        incr off_track
      }
    }
  }
  if {$off_edge} {
    lappend problems "$off_edge signal pins away from the spine-facing edge"
  }
  if {$off_track} {
    lappend problems "$off_track signal pins off the routing tracks"
  }
  set where [format "%s %s %s at (%.3f, %.3f)" [$inst getName] $place [$inst getOrient] $x0 $y0]
  if {[llength $problems]} {
    fail "$where: [join $problems {, }]"
  } else {
    pass "$where, pins toward the spine and on track"
  }
}

# PLL at the bottom of the spine with its keep-out and routing blockage
if {[llength $plls] != 1} {
  fail "[llength $plls] core_pll instances, expected 1"
  finish
}
set pll [lindex $plls 0]
set pll_box [$pll getBBox]
set px0 [um [$pll_box xMin]]
set px1 [um [$pll_box xMax]]
set py0 [um [$pll_box yMin]]
set py1 [um [$pll_box yMax]]
set ko [list [expr {$px0 - $keepout}] [expr {max(0.0, $py0 - $keepout)}] [expr {$px1 + $keepout}] [expr {$py1 + $keepout}]]
set spine_centre [expr {($spine_x0 + $spine_x1) / 2.0}]
if {![near [expr {($px0 + $px1) / 2.0}] $spine_centre 1.0] || $py0 > $keepout + 0.5
    || [lindex $ko 0] < $spine_x0 || [lindex $ko 2] > $spine_x1} {
  fail [format "PLL at (%.3f, %.3f), not at the bottom of the spine with its keep-out inside it" $px0 $py0]
} else {
  pass [format "PLL at (%.3f, %.3f), bottom of the spine" $px0 $py0]
}

# keep-out: a hard placement blockage over the ring, no rows and no cells in it
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [um [$box xMin]] <= [lindex $ko 0] + 0.01 && [um [$box yMin]] <= [lindex $ko 1] + 0.01
      && [um [$box xMax]] >= [lindex $ko 2] - 0.01 && [um [$box yMax]] >= [lindex $ko 3] - 0.01} {
    set covered 1
  }
}
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMax]] > [lindex $ko 0] + 0.01 && [um [$box xMin]] < [lindex $ko 2] - 0.01
      && [um [$box yMax]] > [lindex $ko 1] + 0.01 && [um [$box yMin]] < [lindex $ko 3] - 0.01} {
    incr rows_inside
  }
}
set cells_inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[um [$box xMax]] > [lindex $ko 0] + 0.01 && [um [$box xMin]] < [lindex $ko 2] - 0.01
      && [um [$box yMax]] > [lindex $ko 1] + 0.01 && [um [$box yMin]] < [lindex $ko 3] - 0.01} {
    incr cells_inside
  }
}
if {!$covered || $rows_inside || $cells_inside} {
  fail "PLL keep-out of $keepout um: blockage [expr {$covered ? {present} : {missing}}], $rows_inside rows and $cells_inside cells inside"
} else {
  pass "PLL keep-out of $keepout um: hard blockage, no rows, no cells"
}

# routing blockage over the PLL on every signal layer up to the top layer
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[um [$box xMin]] <= $px0 + 0.01 && [um [$box yMin]] <= $py0 + 0.01
      && [um [$box xMax]] >= $px1 - 0.01 && [um [$box yMax]] >= $py1 - 0.01} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set missing {}
for {set index 1} {$index <= $top_layer_index} {incr index} {
  if {"M$index" ni $blocked} {
    lappend missing M$index
  }
}
if {[llength $missing]} {
  fail "routing blockage over the PLL missing on [join $missing { }]"
} else {
  pass "routing blockage over the PLL on M1 to M$top_layer_index"
}

# Signal pins on their edges, none in the keep-out, none above M7
proc port_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set wrong_edge {}
set in_keepout {}
set unplaced {}
set high_pins {}
set unlisted {}
set counted(bottom) 0
set counted(top) 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {[port_matches $name $bottom_ports]} {
    set edge bottom
  } elseif {[port_matches $name $top_ports]} {
    set edge top
  } else {
    lappend unlisted $name
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend unplaced $name
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_layer_index} {
        lappend high_pins $name
      }
      set on_edge [expr {$edge eq "bottom" ? [near [um [$box yMin]] 0 0.01] : [near [um [$box yMax]] $die_h 0.01]}]
      if {!$on_edge} {
        lappend wrong_edge $name
      }
      if {[um [$box xMax]] > [lindex $ko 0] && [um [$box xMin]] < [lindex $ko 2] && $edge eq "bottom"} {
        lappend in_keepout $name
      }
    }
  }
  incr counted($edge)
}
foreach {label names} [list "ports off their planned edge" $wrong_edge "ports in the PLL keep-out" $in_keepout \
    "ports without a placed pin" $unplaced "ports above M$top_layer_index" $high_pins "ports with no planned edge" $unlisted] {
  if {[llength $names]} {
    fail "[llength $names] $label: [lrange [lsort -unique $names] 0 7]"
  }
}
if {![llength $wrong_edge] && ![llength $in_keepout] && ![llength $unplaced] && ![llength $high_pins] && ![llength $unlisted]} {
  pass "$counted(bottom) ports on the bottom edge, $counted(top) on the top edge, all on M$top_layer_index or below"
}

# No global-route guide above M7 (once routed), and the flow's own routing limit
set high_guides {}
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  foreach guide [$net getGuides] {
    incr guides
    if {[[$guide getLayer] getRoutingLevel] > $top_layer_index} {
      lappend high_guides [$net getName]
    }
  }
}
if {[llength $high_guides]} {
  fail "[llength [lsort -unique $high_guides]] nets routed above M$top_layer_index: [lrange [lsort -unique $high_guides] 0 4]"
} elseif {$guides} {
  pass "$guides route guides, none above M$top_layer_index"
}
set channel [open $config_file r]
set config [read $channel]
close $channel
if {![regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*M([0-9]+)} $config -> max_layer]} {
  fail "no MAX_ROUTING_LAYER in $config_file"
} elseif {$max_layer > $top_layer_index} {
  fail "MAX_ROUTING_LAYER M$max_layer in $config_file, above M$top_layer_index"
} else {
  pass "flow routes signals up to M$max_layer"
}

# Taps: every standard cell within 30 um of a tap in its own row
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set key [$box yMin]
  set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict lappend taps $key $centre
  } else {
    lappend cells [list $key $centre [$inst getName]]
  }
}
set far {}
foreach cell $cells {
  lassign $cell key centre name
  set nearest 1e9
  if {[dict exists $taps $key]} {
    foreach tap [dict get $taps $key] {
      set nearest [expr {min($nearest, abs($tap - $centre))}]
    }
  }
  if {$nearest > $tap_distance} {
    lappend far $name
  }
}
set tap_count 0
dict for {key list} $taps {
  incr tap_count [llength $list]
}
if {$tap_count == 0} {
  fail "no tap cells"
} elseif {[llength $far]} {
  fail "[llength $far] of [llength $cells] cells farther than $tap_distance um from a tap in their row: [lrange $far 0 4]"
} else {
  pass "$tap_count taps, every one of [llength $cells] cells within $tap_distance um of one"
}

finish
