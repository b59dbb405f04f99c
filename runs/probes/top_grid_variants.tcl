# Probe: top grid variants for the sign-off IR check, drawn into a copy of a
# routed top database
#
# One-off probe behind the grid figures of top run 20 in runs/top-route.rst;
# not part of the flow. Three changes, each switched by its variable:
#   MESH=1 (default)  a second M8 and M9 strap of each net in every 10 um
#                     pitch, SHIFT um (2.5) beside each long strap and
#                     NEW_WIDTH um wide (the old strap's width), where it clears
#                     the PLL keep-out and the other nets, with VIA89 to the
#                     crossing mesh straps and VIA78 onto the M7 straps
#   PAD=1             each bump is a 16 um square pad: every M9 strap of its
#                     net under the pad (0.5 um of width or more) becomes a
#                     shape of its pin, so that sign-off feeds the net there
#   FILL_ROW0=1       the two empty array sites beside the PLL get VSS bumps
#   SWAP_ROW0=1       the bump row through the PLL takes the other parity:
#                     VSS on the sites two and four columns from the PLL,
#                     VDD on those three columns away
# The result goes to OUT_ODB. A copy of signoff/bootes_agu.toml whose odb
# entry names it then runs the IR check alone:
#
#   IN_ODB=build/bootes_agu/results/6_final.odb OUT_ODB=grid.odb PAD=1 \
#     openroad -no_init -exit runs/probes/top_grid_variants.tcl
#   signoff run COPY.toml --only ir -j 2 --out build/probe_ir
read_db $::env(IN_ODB)
source [file join [file dirname [info script]] .. .. flow bootes_agu geometry.tcl]
fp_compute
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {v} { return [expr {$v / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc boxes_of {net_name layer_name} {
  set out {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend out [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  return $out
}
proc pin_boxes {net_name layer_name} {
  set out {}
  set bterm [[ord::get_db_block] findBTerm $net_name]
  if {$bterm eq "NULL"} { return {} }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $layer_name} {
        lappend out [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  return $out
}
proc overlaps {a b {gap 0.0}} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}]
}
proc rect {wire layer r} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $r x0 y0 x1 y1
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
}
proc vias {wire via r pitch} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tech_via [[ord::get_db_tech] findVia $via]
  lassign $r x0 y0 x1 y1
  set margin 0.04
  set columns [expr {max(1, int(($x1 - $x0 - 2 * $margin) / $pitch) + 1)}]
  set rows [expr {max(1, int(($y1 - $y0 - 2 * $margin) / $pitch) + 1)}]
  set sx [expr {($x0 + $x1 - ($columns - 1) * $pitch) / 2.0}]
  set sy [expr {($y0 + $y1 - ($rows - 1) * $pitch) / 2.0}]
  set n 0
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      odb::dbSBox_create $wire $tech_via [expr {round(($sx + $i * $pitch) * $dbu)}] [expr {round(($sy + $j * $pitch) * $dbu)}] STRIPE
      incr n
    }
  }
  return $n
}
proc cross {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0,$bx0)}] [expr {max($ay0,$by0)}] [expr {min($ax1,$bx1)}] [expr {min($ay1,$by1)}]]
}
set keepout [list [expr {$::fp(keepout_x0) - 0.5}] 0 [expr {$::fp(keepout_x1) + 0.5}] [expr {$::fp(keepout_y1) + 0.5}]]
set shift [expr {[info exists ::env(SHIFT)] ? $::env(SHIFT) : 2.5}]
set new_width [expr {[info exists ::env(NEW_WIDTH)] ? $::env(NEW_WIDTH) : 0}]
set m7_pitch_via [expr {[info exists ::env(M7_VIAS)] ? $::env(M7_VIAS) : 1}]
foreach layer {M8 M9} {
  set blocked($layer) [concat [boxes_of VDDPLL $layer] [pin_boxes VDDPLL $layer] [list $keepout]]
}
set do_mesh [expr {[info exists ::env(MESH)] ? $::env(MESH) : 1}]
set pad [expr {[info exists ::env(PAD)] ? $::env(PAD) : 0}]
foreach net {VDD VSS} {
  if {!$do_mesh} break
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set new(M8) {}
  set new(M9) {}
  foreach layer {M8 M9} {
    foreach r [boxes_of $net $layer] {
      lassign $r x0 y0 x1 y1
      if {$layer eq "M9"} {
        if {$y1 - $y0 < 50} continue
        set s [list [expr {$x0 + $shift}] $y0 [expr {$new_width > 0 ? $x0 + $shift + $new_width : $x1 + $shift}] $y1]
      } else {
        if {$x1 - $x0 < 50} continue
        set s [list $x0 [expr {$y0 + $shift}] $x1 [expr {$new_width > 0 ? $y0 + $shift + $new_width : $y1 + $shift}]]
      }
      set bad 0
      foreach b [concat $blocked($layer) [boxes_of $other $layer] [pin_boxes $other $layer]] {
        if {[overlaps $s $b 0.2]} { set bad 1; break }
      }
      if {$bad} continue
      set hits 0
      foreach b [concat [boxes_of $net M8] [boxes_of $net M9] [boxes_of $net M7]] {
        if {[overlaps $s $b] && [lindex $b 0] != [lindex $s 0]} { incr hits }
      }
      if {$hits == 0} continue
      rect $wire $layer $s
      lappend new($layer) $s
    }
  }
  set old8 [boxes_of $net M8]
  set old9 [boxes_of $net M9]
  set m7 [boxes_of $net M7]
  set nv 0
  # new M9 over every M8 of the net (old and new), new M8 under old M9
  foreach a $new(M9) { foreach b [concat $old8 $new(M8)] { if {[overlaps $a $b]} { incr nv [vias $wire VIA89 [cross $a $b] 0.228] } } }
  foreach a $new(M8) { foreach b $old9 { if {[overlaps $a $b]} { incr nv [vias $wire VIA89 [cross $a $b] 0.228] } } }
  if {$m7_pitch_via} {
    foreach a $new(M8) { foreach b $m7 { if {[overlaps $a $b]} { incr nv [vias $wire VIA78 [cross $a $b] 0.08] } } }
  }
  puts "mesh_more: $net [llength $new(M8)] M8 and [llength $new(M9)] M9 straps, $nv vias"
}
# Optional: bottom bump row with the other parity (VSS takes the sites two
# and four columns from the PLL, VDD those three columns away)
if {[info exists ::env(SWAP_ROW0)] && $::env(SWAP_ROW0)} {
  set moved 0
  foreach net {VDD VSS} {
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    foreach bpin [[$block findBTerm $net] getBPins] {
      set b [lindex [$bpin getBoxes] 0]
      set yc [expr {([um [$b yMin]] + [um [$b yMax]]) / 2.0}]
      if {abs($yc - $::fp(bump_y0)) > 1.0} continue
      set xc [expr {([um [$b xMin]] + [um [$b xMax]]) / 2.0}]
      set site [expr {$xc + ($net eq "VDD" ? 2.5 : -2.5)}]
      lappend swaps [list $bpin $other $site $yc]
    }
  }
  foreach swap $swaps {
    lassign $swap bpin net site yc
    odb::dbBPin_destroy $bpin
    set bterm [$block findBTerm $net]
    set nb [odb::dbBPin_create $bterm]
    set x [expr {$site + ($net eq "VDD" ? -2.5 : 2.5)}]
    odb::dbBox_create $nb [[ord::get_db_tech] findLayer M9] [expr {round(($x - 1.0) * $dbu)}] [expr {round(($yc - 8.0) * $dbu)}] \
      [expr {round(($x + 1.0) * $dbu)}] [expr {round(($yc + 8.0) * $dbu)}]
    $nb setPlacementStatus FIRM
    incr moved
  }
  puts "swap_row0: $moved bumps to the other net"
}
# Optional: the two array sites beside the PLL, which the flow leaves empty
# although the VDDPLL bumps sit in the PLL's ring, get bumps of their parity
# (VSS)
if {[info exists ::env(FILL_ROW0)] && $::env(FILL_ROW0)} {
  foreach column {-1 1} {
    set net [expr {(abs($column) % 2) == 0 ? "VDD" : "VSS"}]
    set x [expr {$::fp(bump_x0) + $column * $::fp(bump_pitch) + ($net eq "VDD" ? -2.5 : 2.5)}]
    set bterm [$block findBTerm $net]
    set nb [odb::dbBPin_create $bterm]
    odb::dbBox_create $nb [[ord::get_db_tech] findLayer M9] [expr {round(($x - 1.0) * $dbu)}] [expr {round(($::fp(bump_y0) - 8.0) * $dbu)}] \
      [expr {round(($x + 1.0) * $dbu)}] [expr {round(($::fp(bump_y0) + 8.0) * $dbu)}]
    $nb setPlacementStatus FIRM
    puts "fill_row0: $net bump at [format %.1f $x] [format %.1f $::fp(bump_y0)]"
  }
}
# Bump pads: each bump's 16 um square feeds every M9 strap of its net under it
if {$pad} {
  foreach net {VDD VSS} {
    set straps [boxes_of $net M9]
    set bterm [$block findBTerm $net]
    set added 0
    foreach bpin [$bterm getBPins] {
      set boxes [$bpin getBoxes]
      if {[llength $boxes] != 1} continue
      set b [lindex $boxes 0]
      set x [expr {([um [$b xMin]] + [um [$b xMax]]) / 2.0 + ($net eq "VDD" ? 2.5 : -2.5)}]
      set y0 [um [$b yMin]]
      set y1 [um [$b yMax]]
      set window [list [expr {$x - 8.0}] $y0 [expr {$x + 8.0}] $y1]
      foreach s $straps {
        if {![overlaps $s $window]} continue
        lassign [cross $s $window] cx0 cy0 cx1 cy1
        if {$cx1 - $cx0 < 0.5} continue
        if {abs($cx0 - [um [$b xMin]]) < 0.01} continue
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M9] \
          [expr {round($cx0 * $dbu)}] [expr {round($cy0 * $dbu)}] [expr {round($cx1 * $dbu)}] [expr {round($cy1 * $dbu)}]
        incr added
      }
    }
    puts "pads: $net $added more pad shapes"
  }
}
write_db $::env(OUT_ODB)
