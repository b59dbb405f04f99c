# Slice and PLL placement

source [file join [file dirname [info script]] geometry.tcl]
fp_compute
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the hardened copies by their master
set slices {}
set plls {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    agu_slice { lappend slices [$inst getName] }
    core_pll { lappend plls [$inst getName] }
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4 || [llength $plls] != 1} {
  utl::error FLW 9020 "Expected four agu_slice and one core_pll, found [llength $slices] and [llength $plls]."
}

# Place the lower pair first. Each slice has its pins on its own east edge and
# its macros along its own south edge, so the orientations below turn every pin
# edge toward the spine and every macro row toward the die's outer edge.
lassign $slices lower_left lower_right upper_left upper_right
place_macro -macro_name $lower_left -location [list 0 $::fp(strip_h)] -orientation R0
place_macro -macro_name $lower_right -location [list $::fp(spine_x1) $::fp(strip_h)] -orientation MY

# Stack the upper pair on the lower one. place_macro moves a copy onto the
# pin tracks, so the stacking height is read back rather than computed.
#
# A copy flipped top to bottom has its M4 and M6 pins on track together only
# if the slice's pins allow it, and pins on both layers never do. There the
# copy is raised just enough to put its M6 pins on track, since the router
# reaches M6 only on the grid, leaving the M4 pins as close to theirs as the
# two pitches allow. The floorplan check then fails on those pins until the
# slice's pins are moved.
proc pin_track_error {inst layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set ys [[$block findTrackGrid $layer] getGridY]
  set offset [lindex $ys 0]
  set pitch [expr {[lindex $ys 1] - $offset}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    if {[[$geometry getTechLayer] getName] ne $layer_name} continue
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    return [list [expr {(($centre - $offset) % $pitch + $pitch) % $pitch}] $pitch]
  }
  return {0 1}
}

proc place_slice {name x y orientation} {
  if {![catch {place_macro -macro_name $name -location [list $x $y] -orientation $orientation}]} {
    return
  }
  set inst [[ord::get_db_block] findInst $name]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  lassign [pin_track_error $inst M6] error6 pitch6
  set best {}
  for {set step 0} {$step < 3} {incr step} {
    set raise [expr {($pitch6 - $error6) % $pitch6 + $step * $pitch6}]
    lassign [pin_track_error $inst M4] error4 pitch4
    set miss [expr {($error4 + $raise) % $pitch4}]
    set miss [expr {min($miss, $pitch4 - $miss)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $raise $miss]
    }
  }
  set y [expr {$y + [fp_um [lindex $best 0]]}]
  $inst setPlacementStatus UNPLACED
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  utl::warn FLW 9021 [format "%s: M4 and M6 pins cannot both go on track; M6 on track, M4 %.3f um off." \
    $name [fp_um [lindex $best 1]]]
}

set lower_top [fp_um [[[$block findInst $lower_left] getBBox] yMax]]
place_slice $upper_left 0 $lower_top MX
place_slice $upper_right $::fp(spine_x1) $lower_top R180

# PLL at the bottom of the spine, pins up toward the clock muxes
set pll [lindex $plls 0]
place_macro -macro_name $pll -location [list $::fp(pll_x0) $::fp(pll_y0)] -orientation R0
set pll_inst [$block findInst $pll]
set pll_box [$pll_inst getBBox]

# Keep cells 8 um from the PLL: the halo cuts the rows around it, and a hard
# blockage keeps the global placer out of the same ring.
set keepout [expr {round($::fp(pll_keepout) * $dbu)}]
odb::dbBox_create $pll_inst $keepout $keepout $keepout $keepout
odb::dbBlockage_create $block \
  [expr {[$pll_box xMin] - $keepout}] [expr {max(0, [$pll_box yMin] - $keepout)}] \
  [expr {[$pll_box xMax] + $keepout}] [expr {[$pll_box yMax] + $keepout}]

# No signal crosses the PLL on any layer
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer \
      [$pll_box xMin] [$pll_box yMin] [$pll_box xMax] [$pll_box yMax]
  }
}

foreach name [concat $slices $pll] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  $inst setPlacementStatus FIRM
  puts [format "Placed %-10s %-5s at (%.3f, %.3f) to (%.3f, %.3f)" $name [$inst getOrient] \
    [fp_um [$box xMin]] [fp_um [$box yMin]] [fp_um [$box xMax]] [fp_um [$box yMax]]]
}
