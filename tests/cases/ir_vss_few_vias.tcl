# Slice VSS straps joined to the pins at one strap in four

read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# Collect the VSS vias from M5 to M6 by strap
set straps {}
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia]} {
      continue
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    if {[[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} {
      continue
    }
    dict lappend straps [expr {([$box xMin] + [$box xMax]) / 2}] $box
  }
}

# Keep the vias of every fourth strap from the left
set removed 0
set kept 0
set index 0
foreach x [lsort -integer [dict keys $straps]] {
  foreach box [dict get $straps $x] {
    if {$index % 4 == 0} {
      incr kept
    } else {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  incr index
}
puts "case: $removed VSS vias from M5 to M6 removed, $kept left on [expr {($index + 3) / 4}] of $index straps"

write_db $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT)"
