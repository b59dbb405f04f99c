# Top floorplan figures

# The slices sit flush with the die's left and right edges, two high, with the
# spine between them and the pin strips above and below. Every figure here is
# derived from the die and the macros' own sizes, and the die from the slice's
# abstract in config.mk, so a new slice outline changes nothing here.
set ::fp(pll_keepout) 8.0
set ::fp(slice_halo) 2.0

# Supply straps, shared with pins.tcl so that no pin sits under a strap of its layer
set ::fp(m5_width) 0.12
set ::fp(m5_spacing) 0.072
set ::fp(m5_pitch) 5.4
set ::fp(m5_offset) 0.3
set ::fp(m7_width) 0.544
set ::fp(m7_spacing) 4.856
set ::fp(m7_pitch) 10.8
set ::fp(m7_offset) 2.0
# second straps of each net and pitch over the slices (supply.tcl): two of
# 0.608 um, 0.284 um apart, in the 1.5 um that one strap took in top run 15,
# whose sign-off DRC found it over M7.W.2 (at most 0.64 um wide). M7.W.3 bars
# widths of an even multiple of 32 nm, so 0.608 (19 x 32 nm) is the widest.
set ::fp(m7_slice_width) 0.608
set ::fp(m7_slice_gap) 0.284
set ::fp(m7_slice_count) 2

# Bump array and the M8 and M9 mesh under it: a VDD and a VSS strap 5 um apart
# every 10 um, so each bump of the 40 um array lands on a strap of its net.
# At 1.6 um straps every 20 um the top grid dropped 4.71% of VDD against its
# 2% share (top run 8), most of it in spreading from each bump through the
# mesh. The straps are now 2 um wide, the widest that the technology allows
# on M8, at half the pitch: two and a half times the metal for each net.
set ::fp(bump_pitch) 40.0
set ::fp(mesh_pitch) 10.0
set ::fp(mesh_pair) 5.0
set ::fp(mesh_width) 2.0
# A third strap in each pitch, 1 um wide, beside the wide strap of its net
# and 1 um from both neighbours, the spacing that M8 and M9 ask beside a
# wire of 1 um and wider. It adds half the metal of each net.
set ::fp(mesh_side_width) 1.0
set ::fp(mesh_side_gap) 1.0
# Each bump is a 16 um square pad over the M9 straps of its net
set ::fp(bump_pad) 16.0

proc fp_um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc fp_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 9001 "Master $name is not loaded."
  }
  return [list [fp_um [$master getWidth]] [fp_um [$master getHeight]]]
}

proc fp_compute {} {
  set die [[ord::get_db_block] getDieArea]
  set ::fp(die_w) [fp_um [$die xMax]]
  set ::fp(die_h) [fp_um [$die yMax]]
  lassign [fp_master_size agu_slice] ::fp(slice_w) ::fp(slice_h)
  lassign [fp_master_size core_pll] ::fp(pll_w) ::fp(pll_h)

  set ::fp(spine_x0) $::fp(slice_w)
  set ::fp(spine_x1) [expr {$::fp(die_w) - $::fp(slice_w)}]
  set ::fp(strip_h) [expr {($::fp(die_h) - 2 * $::fp(slice_h)) / 2.0}]

  # PLL centred at the bottom of the spine, its keep-out reaching the die edge
  set ::fp(pll_x0) [expr {($::fp(spine_x0) + $::fp(spine_x1) - $::fp(pll_w)) / 2.0}]
  set ::fp(pll_y0) $::fp(pll_keepout)

  # Once placed, the PLL's own position wins over the planned one
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "core_pll" && [$inst isPlaced]} {
      set box [$inst getBBox]
      set ::fp(pll_x0) [fp_um [$box xMin]]
      set ::fp(pll_y0) [fp_um [$box yMin]]
    }
  }
  set ::fp(pll_x1) [expr {$::fp(pll_x0) + $::fp(pll_w)}]
  set ::fp(pll_y1) [expr {$::fp(pll_y0) + $::fp(pll_h)}]
  set ::fp(keepout_x0) [expr {$::fp(pll_x0) - $::fp(pll_keepout)}]
  set ::fp(keepout_x1) [expr {$::fp(pll_x1) + $::fp(pll_keepout)}]
  set ::fp(keepout_y1) [expr {$::fp(pll_y1) + $::fp(pll_keepout)}]

  # One bump column runs up the middle of the spine and one row through the PLL
  set ::fp(bump_x0) [expr {($::fp(pll_x0) + $::fp(pll_x1)) / 2.0}]
  set ::fp(bump_y0) [expr {($::fp(pll_y0) + $::fp(pll_y1)) / 2.0}]

  if {$::fp(spine_x1) - $::fp(spine_x0) < $::fp(pll_w) + 2 * $::fp(pll_keepout)} {
    utl::error FLW 9002 "The spine is narrower than the PLL and its keep-out."
  }
  if {$::fp(strip_h) < 5.0} {
    utl::error FLW 9003 "The die leaves no pin strips above and below the slices."
  }
}
