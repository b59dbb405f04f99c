# Register leaf split
#
# The tree builder gives each entry-queue row's gated clock two leaves of 12
# to 16 registers, whose pins spread over 55 to 78 um of half-perimeter. The
# leaf nets are routed mostly on M2 and M3 (runs/probes/clock_guides.tcl), so
# their wire, not their BUFx24 driver, sets the slew: after global routing
# of top run 17, 105 register clock pins were over 60 ps at SS, worst 137.6
# ps, all on leaves of that kind or on gate taps of 11 or 12 loads over 25
# to 43 um (runs/probes/clock_leaf_sizing.tcl). The slice's leaves, under
# 45 um since its memories have leaves of their own, stay under 27 ps.
#
# Here each clock net driven by a buffer whose loads are all clock pins of
# registers or clock gates, or dummy loads, at least LEAF_SPLIT_LOADS of
# them (6 unless set), spread over more than LEAF_SPLIT_SPAN um of
# half-perimeter (40 unless set), is cut in two along its longer side. The far half moves to
# a new buffer of the same cell on the same parent net, so that every
# register keeps its depth in the tree, and each buffer is placed at the
# centre of its half. Halves still over the span are cut again, up to
# three passes. Runs after the gate taps and ahead of the leaf balance,
# which then measures the arrivals of the split leaves.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_split_span [expr {([info exists ::env(LEAF_SPLIT_SPAN)] ? $::env(LEAF_SPLIT_SPAN) : 40.0) * $dbu}]
set leaf_split_loads [expr {[info exists ::env(LEAF_SPLIT_LOADS)] ? $::env(LEAF_SPLIT_LOADS) : 6}]

# centre of an instance
proc leaf_split_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# an instance whose outputs drive nothing: the tree builder's dummy loads
# (clkload*, an inverter or buffer that only adds capacitance to a leaf)
proc leaf_split_dummy {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      incr outputs
      if { [$iterm getNet] ne "NULL" } {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

# the clock pin loads of a leaf net, or an empty list when the net is no
# leaf: a load that is neither the clock pin of a register or clock gate nor
# a dummy load, or a port on the net. Dummy loads count as loads and go
# with the half in which they lie: top run 19 left its slowest leaves uncut
# (106.4 ps at SS after global routing) because each carried one
# (runs/top-route.rst, run 19).
proc leaf_split_loads {net} {
  if { [llength [$net getBTerms]] } {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [[$iterm getMTerm] getName] ne "CLK" } {
      if { ![$master isBlock] && [leaf_split_dummy $inst] } {
        lappend loads $iterm
        continue
      }
      return {}
    }
    # in this library only registers, latches and clock gates have a CLK pin
    if { [$master isBlock] } {
      return {}
    }
    lappend loads $iterm
  }
  return $loads
}

# half-perimeter of the loads and the driver
proc leaf_split_extent {driver loads} {
  lassign [leaf_split_centre $driver] x y
  set xs [list $x]
  set ys [list $y]
  foreach iterm $loads {
    lassign [leaf_split_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $dx $dy]
}

proc leaf_split_centroid {loads} {
  set sx 0
  set sy 0
  foreach iterm $loads {
    lassign [leaf_split_centre [$iterm getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {round($sx / [llength $loads])}] [expr {round($sy / [llength $loads])}]]
}

proc leaf_split_place {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  $inst setLocation [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setPlacementStatus PLACED
}

set ::leaf_split_count 0
for { set pass 1 } { $pass <= 3 } { incr pass } {
  set candidates {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set driver_term [$net getFirstOutput]
    if { $driver_term eq "NULL" } {
      continue
    }
    set driver [$driver_term getInst]
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    set loads [leaf_split_loads $net]
    if { [llength $loads] < $leaf_split_loads } {
      continue
    }
    lassign [leaf_split_extent $driver $loads] dx dy
    if { $dx + $dy > $leaf_split_span } {
      lappend candidates [list $net $driver $loads $dx $dy]
    }
  }
  if { ![llength $candidates] } {
    break
  }
  foreach candidate $candidates {
    lassign $candidate net driver loads dx dy
    set parent [[$driver findITerm A] getNet]
    if { $parent eq "NULL" } {
      error "leaf_split: [$driver getName] has no input net"
    }
    # order the loads along the longer side and cut at the middle
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set keyed {}
    foreach iterm $loads {
      lappend keyed [list [lindex [leaf_split_centre [$iterm getInst]] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set middle [expr {[llength $keyed] / 2}]
    set first [lmap item [lrange $keyed 0 [expr {$middle - 1}]] { lindex $item 1 }]
    set second [lmap item [lrange $keyed $middle end] { lindex $item 1 }]
    # Names keep no escape: top run 19 named its second-pass nets with the
    # backslashes of the escaped brackets, and the flow's final report then
    # stopped on its own SPEF (STA-1670, syntax error).
    set label [string map {\\ {} . _ / _ [ _ ] _} [$net getName]]
    set buffer [odb::dbInst_create $block [$driver getMaster] "leaf_split_${pass}_$label"]
    set half_net [odb::dbNet_create $block "leaf_split_${pass}_${label}_net"]
    $half_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $half_net
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $half_net
    }
    lassign [leaf_split_centroid $first] x y
    leaf_split_place $driver $x $y
    lassign [leaf_split_centroid $second] x y
    leaf_split_place $buffer $x $y
    incr ::leaf_split_count
  }
  puts "leaf_split: pass $pass cut [llength $candidates] leaves over [expr {$leaf_split_span / $dbu}] um"
}
puts "leaf_split: $::leaf_split_count buffers added"
