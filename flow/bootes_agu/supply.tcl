# PLL supply and bumps

source [file join [file dirname [info script]] geometry.tcl]
fp_compute
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Free the keep-out ring that pdn.tcl held for the PLL supply
foreach obstruction $::fp(ring_obstructions) {
  odb::dbObstruction_destroy $obstruction
}

proc supply_wire {net} {
  set net_obj [[ord::get_db_block] findNet $net]
  return [odb::dbSWire_create $net_obj ROUTED]
}

proc supply_rect {wire layer x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
}

# Fill the overlap of two crossing shapes with single-cut vias at the deck's pitch
proc supply_vias {wire via x0 y0 x1 y1 pitch} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tech_via [[ord::get_db_tech] findVia $via]
  set margin 0.04
  set columns [expr {max(1, int(($x1 - $x0 - 2 * $margin) / $pitch) + 1)}]
  set rows [expr {max(1, int(($y1 - $y0 - 2 * $margin) / $pitch) + 1)}]
  set start_x [expr {($x0 + $x1 - ($columns - 1) * $pitch) / 2.0}]
  set start_y [expr {($y0 + $y1 - ($rows - 1) * $pitch) / 2.0}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      odb::dbSBox_create $wire $tech_via \
        [expr {round(($start_x + $i * $pitch) * $dbu)}] \
        [expr {round(($start_y + $j * $pitch) * $dbu)}] STRIPE
    }
  }
}

# Bump landing on M9, drawn as a pin of its supply net
proc supply_bump {net x y width height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net_obj [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net_obj $net]
    $bterm setSigType [$net_obj getSigType]
    $bterm setIoType INOUT
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M9] \
    [expr {round(($x - $width / 2.0) * $dbu)}] [expr {round(($y - $height / 2.0) * $dbu)}] \
    [expr {round(($x + $width / 2.0) * $dbu)}] [expr {round(($y + $height / 2.0) * $dbu)}]
  $bpin setPlacementStatus FIRM
}

# PLL supply bars, read from its LEF: M6 rows that reach both side edges
set pll_inst {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "core_pll"} {
    set pll_inst $inst
  }
}
if {[$pll_inst getOrient] ne "R0"} {
  utl::error FLW 9030 "core_pll must stand R0 for its supply bars to be read."
}
set bars {}
foreach iterm [$pll_inst getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "M6"} continue
      lappend bars [list [$net getName] \
        [expr {$::fp(pll_y0) + [fp_um [$geometry yMin]]}] \
        [expr {$::fp(pll_y0) + [fp_um [$geometry yMax]]}]]
    }
  }
}
if {![llength $bars]} {
  utl::error FLW 9031 "core_pll has no M6 supply bars to join."
}

# Middle of the widest gap between the main grid's M7 straps inside x_lo to x_hi, so
# that a ground strap there can climb past the ring to the main mesh
proc core_m7_gap {x_lo x_hi} {
  set best {}
  for {set k 0} {$k * $::fp(m7_pitch) < $::fp(die_w)} {incr k} {
    set vdd [expr {$::fp(m7_offset) + $k * $::fp(m7_pitch)}]
    set vss [expr {$vdd + $::fp(m7_width) + $::fp(m7_spacing)}]
    foreach {a b} [list $vdd $vss $vss [expr {$vdd + $::fp(m7_pitch)}]] {
      set mid [expr {($a + $::fp(m7_width) + $b) / 2.0}]
      if {$mid - 0.5 > $x_lo && $mid + 0.5 < $x_hi} {
        set best $mid
      }
    }
  }
  return $best
}

# Each side ring carries a VDDPLL strap at its outer edge and a VSS strap in
# a gap of the main grid's M7 straps, joined to the bars on M6. VDDPLL rises
# through three M8 feeds to a bump strap on M9 beside the PLL. VSS climbs on
# M7 to the first ground strap of the main M8 mesh above the keep-out.
set vddpll [supply_wire VDDPLL]
set vss [supply_wire VSS]
set strap_w 0.544
set bump_w 1.6
set bar_y0 [tcl::mathfunc::min {*}[lmap bar $bars {lindex $bar 1}]]
set bar_y1 [tcl::mathfunc::max {*}[lmap bar $bars {lindex $bar 2}]]

foreach side {left right} {
  if {$side eq "left"} {
    set vdd_x0 [expr {$::fp(keepout_x0) + 0.6}]
    set edge $::fp(pll_x0)
    set gap [core_m7_gap $::fp(keepout_x0) $::fp(pll_x0)]
  } else {
    set vdd_x0 [expr {$::fp(keepout_x1) - 0.6 - $strap_w}]
    set edge $::fp(pll_x1)
    set gap [core_m7_gap $::fp(pll_x1) $::fp(keepout_x1)]
  }
  if {$gap eq ""} {
    utl::error FLW 9032 "No room for the PLL ground strap in the $side ring."
  }
  set vdd_x1 [expr {$vdd_x0 + $strap_w}]
  set vss_x0 [expr {$gap - $strap_w / 2.0}]
  set vss_x1 [expr {$gap + $strap_w / 2.0}]
  # The VDDPLL strap moves outward where the gap puts the VSS strap within
  # ring_clear of it: with the 89.2 um spine the right ring's VSS strap ran
  # 16 nm into the VDDPLL strap (a short on M7 in top run 23's sign-off).
  set ring_clear 0.2
  if {$side eq "right" && $vdd_x0 < $vss_x1 + $ring_clear} {
    set vdd_x0 [expr {$vss_x1 + $ring_clear}]
    set vdd_x1 [expr {$vdd_x0 + $strap_w}]
  } elseif {$side eq "left" && $vdd_x1 > $vss_x0 - $ring_clear} {
    set vdd_x1 [expr {$vss_x0 - $ring_clear}]
    set vdd_x0 [expr {$vdd_x1 - $strap_w}]
  }
  if {$vdd_x0 < $::fp(keepout_x0) + $ring_clear && $side eq "left"
      || $vdd_x1 > $::fp(keepout_x1) - $ring_clear && $side eq "right"} {
    utl::error FLW 9034 "No room for the VDDPLL strap beside the PLL ground strap in the $side ring."
  }

  # bars out to the straps
  foreach bar $bars {
    lassign $bar net y0 y1
    if {$net eq "VDDPLL"} {
      supply_rect $vddpll M6 [expr {min($vdd_x0, $edge)}] $y0 [expr {max($vdd_x1, $edge)}] $y1
      supply_vias $vddpll VIA67 $vdd_x0 $y0 $vdd_x1 $y1 0.08
    } else {
      supply_rect $vss M6 [expr {min($vss_x0, $edge)}] $y0 [expr {max($vss_x1, $edge)}] $y1
      supply_vias $vss VIA67 $vss_x0 $y0 $vss_x1 $y1 0.08
    }
  }
  supply_rect $vddpll M7 $vdd_x0 $bar_y0 $vdd_x1 $bar_y1

  # VDDPLL bump strap between the two ring straps, fed on M8
  set bump_x [expr {($vdd_x0 + $vdd_x1 + $vss_x0 + $vss_x1) / 4.0}]
  set bump_x0 [expr {$bump_x - $bump_w / 2.0}]
  set bump_x1 [expr {$bump_x + $bump_w / 2.0}]
  supply_rect $vddpll M9 $bump_x0 $::fp(pll_y0) $bump_x1 $::fp(pll_y1)
  foreach fraction {0.2 0.5 0.8} {
    set y [expr {$::fp(pll_y0) + $fraction * $::fp(pll_h)}]
    set feed_y0 [expr {$y - $bump_w / 2.0}]
    set feed_y1 [expr {$y + $bump_w / 2.0}]
    supply_rect $vddpll M8 [expr {min($vdd_x0, $bump_x0)}] $feed_y0 [expr {max($vdd_x1, $bump_x1)}] $feed_y1
    supply_vias $vddpll VIA78 $vdd_x0 $feed_y0 $vdd_x1 $feed_y1 0.08
    supply_vias $vddpll VIA89 $bump_x0 $feed_y0 $bump_x1 $feed_y1 0.114
  }
  supply_bump VDDPLL $bump_x [expr {($::fp(pll_y0) + $::fp(pll_y1)) / 2.0}] $bump_w 16.0

  # VSS up to the main mesh
  set target {}
  foreach wire [[$block findNet VSS] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      set y0 [fp_um [$box yMin]]
      if {$y0 > $::fp(keepout_y1) && [fp_um [$box xMin]] < $vss_x0 && [fp_um [$box xMax]] > $vss_x1
          && ($target eq "" || $y0 < [lindex $target 0])} {
        set target [list $y0 [fp_um [$box yMax]]]
      }
    }
  }
  if {$target eq ""} {
    utl::error FLW 9033 "No ground strap on M8 above the PLL keep-out."
  }
  lassign $target target_y0 target_y1
  supply_rect $vss M7 $vss_x0 $bar_y0 $vss_x1 $target_y1
  supply_vias $vss VIA78 $vss_x0 $target_y0 $vss_x1 $target_y1 0.08
  puts [format "PLL supply, %s ring: VDDPLL strap at %.3f, VSS strap at %.3f to M8 at %.3f, bump at %.3f" \
    $side $vdd_x0 $vss_x0 $target_y0 $bump_x]

  # Bridge the main mesh's M8 ground straps that the keep-out cuts across the
  # ring to the VSS strap. The grid generator ends a cut strap up to 10 um
  # short of the ring. With the climb above alone, the PLL's ground rose
  # 57 mV (top run 8). A bridge that would touch a VDDPLL shape on M8 is left
  # out.
  set keep_clear {}
  foreach box [[$block findNet VDDPLL] getSWires] {
    foreach shape [$box getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M8"} {
        lappend keep_clear [list [fp_um [$shape yMin]] [fp_um [$shape yMax]]]
      }
    }
  }
  set bridges 0
  foreach wire [[$block findNet VSS] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      set y0 [fp_um [$box yMin]]
      set y1 [fp_um [$box yMax]]
      if {$y1 > $::fp(keepout_y1) || $y1 < $bar_y0} continue
      if {$side eq "left"} {
        set end [fp_um [$box xMax]]
        if {$end > $::fp(keepout_x0) + 0.01 || $end < $::fp(keepout_x0) - 10.0} continue
        set x0 [expr {$end - 0.5}]
        set x1 $vss_x1
      } else {
        set end [fp_um [$box xMin]]
        if {$end < $::fp(keepout_x1) - 0.01 || $end > $::fp(keepout_x1) + 10.0} continue
        set x0 $vss_x0
        set x1 [expr {$end + 0.5}]
      }
      set clear 1
      foreach span $keep_clear {
        lassign $span c0 c1
        if {$y0 < $c1 + 1.0 && $y1 > $c0 - 1.0} {
          set clear 0
        }
      }
      if {!$clear} continue
      supply_rect $vss M8 $x0 $y0 $x1 $y1
      set via_y0 [expr {max($y0, $bar_y0)}]
      supply_vias $vss VIA78 $vss_x0 $via_y0 $vss_x1 $y1 0.08
      incr bridges
    }
  }
  puts "PLL supply, $side ring: $bridges ground bridges on M8"
}

# A second M7 strap of each net in every pitch over the slices. The slices'
# current leaves the top's M7 at their M6 supply pins (0.288 um every 5.4 um)
# and runs along them to the next via stack, and with one strap pair every
# 10.8 um the top's grid dropped 3.16% of VDD against its 2% share (top run
# 11, tree database). A probe that drew these straps on top run 13's tree
# database (runs/probes/m7_over_slices.tcl) measured 1.97% with them
# (runs/top-route.rst). Each pair starts 2.7 um right of a main strap, as
# tall as the slice, with vias onto the slice's M6 pins and under the M8 mesh
# of its net (pair of straps: geometry.tcl).
proc supply_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [fp_um [$box xMin]] [fp_um [$box yMin]] [fp_um [$box xMax]] [fp_um [$box yMax]]]
      }
    }
  }
  return $boxes
}
set slice_strap_w $::fp(m7_slice_width)
set slice_straps 0
foreach net_name {VDD VSS} {
  set wire [supply_wire $net_name]
  set mesh [supply_boxes $net_name M8]
  set first [expr {$::fp(m7_offset) + ($net_name eq "VDD" ? 0 : $::fp(m7_width) + $::fp(m7_spacing))}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "agu_slice"} continue
    set box [$inst getBBox]
    set sx0 [fp_um [$box xMin]]
    set sx1 [fp_um [$box xMax]]
    set sy0 [fp_um [$box yMin]]
    set sy1 [fp_um [$box yMax]]
    set pins {}
    foreach pair [[$inst findITerm $net_name] getGeometries] {
      lassign $pair layer rect
      if {[$layer getName] eq "M6"} {
        lappend pins [list [fp_um [$rect xMin]] [fp_um [$rect yMin]] [fp_um [$rect xMax]] [fp_um [$rect yMax]]]
      }
    }
    set strap_xs {}
    for {set x [expr {$first + 2.7}]} {$x < $sx1} {set x [expr {$x + $::fp(m7_pitch)}]} {
      for {set k 0} {$k < $::fp(m7_slice_count)} {incr k} {
        lappend strap_xs [expr {$x + $k * ($slice_strap_w + $::fp(m7_slice_gap))}]
      }
    }
    foreach x $strap_xs {
      set x1 [expr {$x + $slice_strap_w}]
      if {$x < $sx0 || $x1 > $sx1} continue
      supply_rect $wire M7 $x $sy0 $x1 $sy1
      incr slice_straps
      foreach other [concat $pins $mesh] via [concat [lrepeat [llength $pins] VIA67] [lrepeat [llength $mesh] VIA78]] {
        lassign $other ox0 oy0 ox1 oy1
        set ix0 [expr {max($x, $ox0)}]
        set ix1 [expr {min($x1, $ox1)}]
        set iy0 [expr {max($sy0, $oy0)}]
        set iy1 [expr {min($sy1, $oy1)}]
        if {$ix1 > $ix0 && $iy1 > $iy0} {
          supply_vias $wire $via $ix0 $iy0 $ix1 $iy1 0.08
        }
      }
    }
  }
}
puts "Supply over the slices: $slice_straps M7 straps of $slice_strap_w um, $::fp(m7_slice_count) a pitch"

# Narrow M8 and M9 straps beside the wide ones. The grid generator leaves a
# second strap set on the same layer out without a message, at any spacing
# tried from 1.0 to 1.2 um, so they are drawn here. Each long strap gets a
# narrow one in the gap toward the other net, where it clears the other
# net, VDDPLL and the PLL keep-out by the wide-metal spacing and crosses a
# strap of its net on the other mesh layer, with vias to those crossings and
# to its M7 straps.
proc supply_near {a b gap} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}]
}
proc supply_pin_boxes {net_name layer_name} {
  set boxes {}
  set bterm [[ord::get_db_block] findBTerm $net_name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [fp_um [$box xMin]] [fp_um [$box yMin]] [fp_um [$box xMax]] [fp_um [$box yMax]]]
      }
    }
  }
  return $boxes
}
set side_shift [expr {$::fp(mesh_width) + $::fp(mesh_side_gap)}]
set side_clear [expr {$::fp(mesh_side_gap) - 0.01}]
set keepout_box [list $::fp(keepout_x0) 0.0 $::fp(keepout_x1) $::fp(keepout_y1)]
foreach net_name {VDD VSS} {
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set wire [supply_wire $net_name]
  set wide_m8 [supply_boxes $net_name M8]
  set wide_m9 [supply_boxes $net_name M9]
  foreach layer {M8 M9} {
    set narrow($layer) {}
    set blocked [concat [supply_boxes $other $layer] [supply_boxes VDDPLL $layer] \
      [supply_pin_boxes VDDPLL $layer] [list $keepout_box]]
    foreach strap [supply_boxes $net_name $layer] {
      lassign $strap x0 y0 x1 y1
      if {$layer eq "M9"} {
        if {$y1 - $y0 < 50.0} continue
        set box [list [expr {$x0 + $side_shift}] $y0 [expr {$x0 + $side_shift + $::fp(mesh_side_width)}] $y1]
      } else {
        if {$x1 - $x0 < 50.0} continue
        set box [list $x0 [expr {$y0 + $side_shift}] $x1 [expr {$y0 + $side_shift + $::fp(mesh_side_width)}]]
      }
      set clear 1
      foreach shape $blocked {
        if {[supply_near $box $shape $side_clear]} {
          set clear 0
          break
        }
      }
      set crossing [expr {$layer eq "M8" ? $wide_m9 : $wide_m8}]
      set crosses 0
      foreach shape $crossing {
        if {[supply_near $box $shape 0.0]} {
          set crosses 1
          break
        }
      }
      if {!$clear || !$crosses} continue
      supply_rect $wire $layer {*}$box
      lappend narrow($layer) $box
    }
  }

  # vias where a new strap crosses a strap of its net
  set pairs [list \
    $narrow(M9) [concat $wide_m8 $narrow(M8)] VIA89 0.228 \
    $narrow(M8) $wide_m9 VIA89 0.228 \
    $narrow(M8) [supply_boxes $net_name M7] VIA78 0.08]
  set cuts 0
  foreach {upper lower via pitch} $pairs {
    foreach a $upper {
      foreach b $lower {
        if {![supply_near $a $b 0.0]} continue
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        supply_vias $wire $via [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] \
          [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] $pitch
        incr cuts
      }
    }
  }
  puts "Narrow mesh straps of $net_name: [llength $narrow(M8)] on M8, [llength $narrow(M9)] on M9, $cuts via arrays"
}

# VDD and VSS bumps on the 40 um array, alternating like a checkerboard. The
# site over the PLL has none, and its two neighbours are the VDDPLL bumps.
# That leaves the bottom row short of ground near the PLL, where the VSS drop
# peaked in top run 20, so the bottom row takes the other parity: VSS on the
# sites two columns from the PLL.
set bumps 0
set pad_shapes 0
set half_pad [expr {$::fp(bump_pad) / 2.0}]
foreach net {VDD VSS} {
  set m9($net) [supply_boxes $net M9]
}
for {set column -20} {$column <= 20} {incr column} {
  set x [expr {$::fp(bump_x0) + $column * $::fp(bump_pitch)}]
  if {$x < 20.0 || $x > $::fp(die_w) - 20.0} continue
  for {set row 0} {$row < 20} {incr row} {
    set y [expr {$::fp(bump_y0) + $row * $::fp(bump_pitch)}]
    if {$y > $::fp(die_h) - 8.0} continue
    if {$row == 0 && abs($column) <= 1} continue
    set parity [expr {$column + $row + ($row == 0 ? 1 : 0)}]
    set net [expr {$parity % 2 == 0 ? "VDD" : "VSS"}]

    # the pad's pin takes every M9 strap of its net under it
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create [$block findNet $net] $net]
      $bterm setSigType [[$block findNet $net] getSigType]
      $bterm setIoType INOUT
    }
    set bpin [odb::dbBPin_create $bterm]
    set shapes 0
    foreach strap $m9($net) {
      lassign $strap sx0 sy0 sx1 sy1
      set cx0 [expr {max($sx0, $x - $half_pad)}]
      set cx1 [expr {min($sx1, $x + $half_pad)}]
      set cy0 [expr {max($sy0, $y - $half_pad)}]
      set cy1 [expr {min($sy1, $y + $half_pad)}]
      if {$cx1 - $cx0 < 0.5 || $cy1 - $cy0 < 0.5} continue
      odb::dbBox_create $bpin [$tech findLayer M9] \
        [expr {round($cx0 * $dbu)}] [expr {round($cy0 * $dbu)}] [expr {round($cx1 * $dbu)}] [expr {round($cy1 * $dbu)}]
      incr shapes
    }
    if {$shapes == 0} {
      utl::error FLW 9034 [format "No %s strap on M9 under the bump at %.1f %.1f." $net $x $y]
    }
    $bpin setPlacementStatus FIRM
    incr bumps
    incr pad_shapes $shapes
  }
}
puts "Placed $bumps VDD and VSS bumps on a $::fp(bump_pitch) um array, $pad_shapes pad shapes on M9"
