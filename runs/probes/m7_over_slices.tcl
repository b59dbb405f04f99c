# Probe: extra M7 straps over the slices, drawn into a copy of a top database
#
# One-off probe behind the IR figures of top run 13 in runs/top-route.rst; not
# part of the flow. For every M7 strap of the top grid that crosses a slice,
# a strap of the same net is drawn 2.7 um to its right, EXTRA_W um wide and as
# tall as the slice, with single-cut VIA67 at 0.08 um pitch where it crosses
# the slice's M6 supply pins of its net and VIA78 where it crosses the M8 mesh.
# The result goes to OUT_DB for scripts/ir_split.sh.
#
#   EXTRA_W=1.5 IN_DB=build/bootes_agu/results/4_1_cts.odb OUT_DB=m7.odb \
#     openroad -no_init -exit runs/probes/m7_over_slices.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc vias {wire via r pitch} {
  global dbu tech
  set tv [$tech findVia $via]
  set x0 [expr {[$r xMin]/double($dbu)}]; set x1 [expr {[$r xMax]/double($dbu)}]
  set y0 [expr {[$r yMin]/double($dbu)}]; set y1 [expr {[$r yMax]/double($dbu)}]
  set m 0.04
  set c [expr {max(1, int(($x1-$x0-2*$m)/$pitch)+1)}]; set rw [expr {max(1, int(($y1-$y0-2*$m)/$pitch)+1)}]
  set sx [expr {($x0+$x1-($c-1)*$pitch)/2.0}]; set sy [expr {($y0+$y1-($rw-1)*$pitch)/2.0}]
  set n 0
  for {set i 0} {$i<$c} {incr i} { for {set j 0} {$j<$rw} {incr j} {
    odb::dbSBox_create $wire $tv [expr {round(($sx+$i*$pitch)*$dbu)}] [expr {round(($sy+$j*$pitch)*$dbu)}] STRIPE; incr n } }
  return $n
}
proc isect {a b} { set r [odb::Rect]; $r init [expr {max([$a xMin],[$b xMin])}] [expr {max([$a yMin],[$b yMin])}] [expr {min([$a xMax],[$b xMax])}] [expr {min([$a yMax],[$b yMax])}]; return $r }
proc ovl {a b} { expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} }
set shift [expr {round(2.7*$dbu)}]
set cuts 0; set straps 0
foreach netname {VDD VSS} {
  set net [$block findNet $netname]
  set m7 {}; set m8 {}
  foreach sw [$net getSWires] { foreach b [$sw getWires] {
    if {[$b isVia]} continue
    set l [[$b getTechLayer] getName]
    set r [odb::Rect]; $r init [$b xMin] [$b yMin] [$b xMax] [$b yMax]
    if {$l eq "M7"} {lappend m7 $r} elseif {$l eq "M8"} {lappend m8 $r}
  } }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "agu_slice"} continue
    set bb [$inst getBBox]
    set pins [[$inst findITerm $netname] getGeometries]
    set xs {}
    foreach r $m7 { if {[$r xMin] > [$bb xMin] && [$r xMax] < [$bb xMax] && [$r yMin] <= [$bb yMin] && [$r yMax] >= [$bb yMax]} { lappend xs [list [$r xMin] [$r xMax]] } }
    foreach x [lsort -unique $xs] {
      lassign $x a b
      set a [expr {$a+$shift}]; set b [expr {$a+round($::env(EXTRA_W)*$dbu)}]
      if {$b >= [$bb xMax]} continue
      odb::dbSBox_create $wire [$tech findLayer M7] $a [$bb yMin] $b [$bb yMax] STRIPE
      incr straps
      set strap [odb::Rect]; $strap init $a [$bb yMin] $b [$bb yMax]
      foreach pp $pins { lassign $pp lay p; if {[$lay getName] ne "M6"} continue; if {[ovl $p $strap]} { incr cuts [vias $wire VIA67 [isect $strap $p] 0.08] } }
      foreach p $m8 { if {[ovl $p $strap]} { incr cuts [vias $wire VIA78 [isect $strap $p] 0.08] } }
    }
  }
}
puts "m7extra: $straps straps, $cuts cuts"
write_db $::env(OUT_DB)
exit
