# PLL ring supply straps, on the routed database
#
# Sourced by flow/common/eco_repair.tcl (ECO_EDIT_TCL). supply.tcl puts each
# side ring's VDDPLL strap on M7 at a fixed distance from the keep-out's
# outer edge, and the ring's VSS strap in the middle of a gap of the main
# grid's M7 straps. With the 89.2 um spine the right ring's gap came so
# close that the VSS strap (236.900 to 237.444 um) ran 16 nm into the
# VDDPLL strap (237.428 to 237.972 um): a short on M7 in top run 23's
# sign-off. supply.tcl now keeps the two PLL_RING_CLEAR um apart (0.2
# unless set) by moving the VDDPLL strap outward; here the same move is made
# on a routed database. The VDDPLL strap moves with its M6 to M7 and M7 to
# M8 vias, and the VDDPLL bars on M6 and feeds on M8 that end at the strap
# are drawn out to its new edge. No signal wire lies in the ring there
# (top run 23: no M6 or M7 segment within x 237.7 to 238.5 um, y 8 to
# 48.5 um).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clear [expr {round(([info exists ::env(PLL_RING_CLEAR)] ? $::env(PLL_RING_CLEAR) : 0.2) * $dbu)}]

proc ring_layer {box} {
  if { [$box isVia] } {
    return ""
  }
  return [[$box getTechLayer] getName]
}

proc ring_via {box} {
  set via [$box getTechVia]
  if { $via eq "NULL" } {
    set via [$box getBlockVia]
  }
  return $via
}

set vddpll [$block findNet VDDPLL]
set vss [$block findNet VSS]
if { $vddpll eq "NULL" || $vss eq "NULL" } {
  error "eco_pll_ring: no VDDPLL or VSS net"
}
set vss_straps {}
foreach wire [$vss getSWires] {
  foreach box [$wire getWires] {
    if { [ring_layer $box] eq "M7" } {
      lappend vss_straps $box
    }
  }
}

# the first VDDPLL strap on M7 that lies within the clearance of a VSS strap
# beside it, with its wire and the shift that clears it, or an empty list
proc ring_next {vddpll vss_straps clear} {
  foreach wire [$vddpll getSWires] {
    foreach strap [$wire getWires] {
      if { [ring_layer $strap] ne "M7" } {
        continue
      }
      set x0 [$strap xMin]
      set x1 [$strap xMax]
      set shift 0
      foreach other $vss_straps {
        if { [$other yMax] <= [$strap yMin] || [$other yMin] >= [$strap yMax] } {
          continue
        }
        if { [$other xMin] < $x0 && [$other xMax] + $clear > $x0 } {
          set shift [expr {max($shift, [$other xMax] + $clear - $x0)}]
        } elseif { [$other xMin] >= $x0 && $x1 + $clear > [$other xMin] } {
          set shift [expr {min($shift, [$other xMin] - $clear - $x1)}]
        }
      }
      if { $shift != 0 } {
        return [list $wire $strap $shift]
      }
    }
  }
  return {}
}

set moves 0
while { [llength [set next [ring_next $vddpll $vss_straps $clear]]] } {
  lassign $next wire strap shift
  if { [incr moves] > 4 } {
    error "eco_pll_ring: VDDPLL straps still within [expr {$clear / double($dbu)}] um of VSS after 4 moves"
  }
  set x0 [$strap xMin]
  set x1 [$strap xMax]
  set y0 [$strap yMin]
  set y1 [$strap yMax]
  puts [format "eco_pll_ring: VDDPLL strap at %.3f to %.3f um moves by %.3f um" \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$shift / double($dbu)}]]
  # the shapes to redraw: the strap, its vias to M6 and M8, and the bars and
  # feeds that end at it
  set redraw {}
  set gone {}
  foreach box [$wire getWires] {
    if { [$box isVia] } {
      set via [ring_via $box]
      lassign [$box getViaXY] vx vy
      if { [[$via getBottomLayer] getName] in {M6 M7} && $vx >= $x0 && $vx <= $x1 && $vy >= $y0 - $dbu && $vy <= $y1 + $dbu } {
        lappend redraw [list via $via [expr {$vx + $shift}] $vy [$box getWireShapeType]]
        lappend gone $box
      }
      continue
    }
    set layer [$box getTechLayer]
    set name [$layer getName]
    set bx0 [$box xMin]
    set bx1 [$box xMax]
    if { $name eq "M7" && $bx0 == $x0 && $bx1 == $x1 && [$box yMin] == $y0 && [$box yMax] == $y1 } {
      lappend redraw [list rect $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1 [$box getWireShapeType]]
    } elseif { $name in {M6 M8} && $shift > 0 && $bx1 >= $x0 && $bx1 < $x1 + $shift } {
      lappend redraw [list rect $layer $bx0 [$box yMin] [expr {$x1 + $shift}] [$box yMax] [$box getWireShapeType]]
    } elseif { $name in {M6 M8} && $shift < 0 && $bx0 <= $x1 && $bx0 > $x0 + $shift } {
      lappend redraw [list rect $layer [expr {$x0 + $shift}] [$box yMin] $bx1 [$box yMax] [$box getWireShapeType]]
    } else {
      continue
    }
    lappend gone $box
  }
  foreach box $gone {
    odb::dbSBox_destroy $box
  }
  foreach item $redraw {
    if { [lindex $item 0] eq "via" } {
      lassign $item kind via vx vy type
      odb::dbSBox_create $wire $via $vx $vy $type
    } else {
      lassign $item kind layer rx0 ry0 rx1 ry1 type
      odb::dbSBox_create $wire $layer $rx0 $ry0 $rx1 $ry1 $type
    }
  }
  puts "eco_pll_ring: [llength $redraw] shapes of VDDPLL redrawn"
}
puts "eco_pll_ring: $moves VDDPLL straps moved"
