# Clock gate clones by location
#
# The placer orders the entry queue by bit, since each bit's write data and
# read select run through all 64 rows, so the 27 registers behind one row's
# clock gate lie across the whole queue: 77 to 94 um of half-perimeter in a
# queue of about 71 x 26 um (top run 22, placed). The tree builder then gave
# each row a tree of its own over the same area, with BUFx24 roots, and the
# leaf split added BUFx24 leaves at the centres of the halves, which are
# nearly the same points for every row: 338 buffers of 64 trees overlapped,
# and detailed routing stopped converging in that window (runs/top-route.rst,
# run 22).
#
# Here each clock gate whose registers spread over more than GATE_CLONE_SPAN
# um of half-perimeter (40 unless set), with at most GATE_CLONE_LOADS loads
# (64 unless set, which leaves the beat buffer's lane gates of 257 registers
# to the tree builder), is copied so that each copy clocks the registers of
# one part of the spread. The parts are found by k-means on the registers'
# positions, with about GATE_CLONE_GROUP registers a part (9 unless set);
# a part over GATE_CLONE_MAX registers (12 unless set) is split again, since
# top run 23's gate with 16 registers gave 92.5 ps of clock slew at TT. Each
# copy stands at its part's centre. A copy has the same cell and the
# same enable, test enable and clock as its original, so every register is
# clocked as before, by a gate that now lies beside it. The original and its
# copies are ICGx8DC (GATE_CLONE_MASTER), as each drives its registers
# without a buffer: as ICGx2 in top run 23 they gave up to 115.9 ps of clock
# slew at TT once routed, and ICGx8DC 65.9 ps at the worst copy
# (eco_gate_drive.tcl).
#
# Runs ahead of the tree builder, so that the tree reaches each gate's clock
# pin as a sink. The tree builder gives every gated net at least three
# buffers, however few its registers (top run 22: 64 row nets of 27
# registers, three buffers each; a trial on run 22's placement with 416
# gates built 1,380). The registers behind the handled gates are therefore
# taken off their nets while the tree is built, and gate_clone_attach (in
# post_cts.tcl) puts them back, so each gate drives its part directly.
# Parts of 5 registers (460 gates in all) loaded the tree above the queue
# with 62 gate taps in run 23's first tree; parts of 9 give about 210.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_clone_span [expr {([info exists ::env(GATE_CLONE_SPAN)] ? $::env(GATE_CLONE_SPAN) : 40.0) * $dbu}]
set gate_clone_loads [expr {[info exists ::env(GATE_CLONE_LOADS)] ? $::env(GATE_CLONE_LOADS) : 64}]
set gate_clone_group [expr {[info exists ::env(GATE_CLONE_GROUP)] ? $::env(GATE_CLONE_GROUP) : 9}]
set gate_clone_max [expr {[info exists ::env(GATE_CLONE_MAX)] ? $::env(GATE_CLONE_MAX) : 12}]
set gate_clone_master [[ord::get_db] findMaster [expr {[info exists ::env(GATE_CLONE_MASTER)] ? $::env(GATE_CLONE_MASTER) : "ICGx8DC_ASAP7_75t_R"}]]
if { $gate_clone_master eq "NULL" } {
  error "gate_clone: no clock gate cell [expr {[info exists ::env(GATE_CLONE_MASTER)] ? $::env(GATE_CLONE_MASTER) : "ICGx8DC_ASAP7_75t_R"}]"
}
set ::gate_clone_detached {}

# put back the register clock pins taken off while the tree was built
proc gate_clone_attach {} {
  set block [ord::get_db_block]
  foreach entry $::gate_clone_detached {
    lassign $entry name pin net_name
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if { $inst eq "NULL" || $net eq "NULL" } {
      error "gate_clone: cannot put $name/$pin back on $net_name"
    }
    [$inst findITerm $pin] connect $net
  }
  puts "gate_clone: [llength $::gate_clone_detached] register clock pins back on their gates"
}

# centre of an instance
proc gate_clone_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# k-means of a list of {iterm x y} into k parts, seeded by equal counts along
# the longer side; returns a list of parts, each a list of {iterm x y}
proc gate_clone_parts {points k} {
  set xs [lmap p $points { lindex $p 1 }]
  set ys [lmap p $points { lindex $p 2 }]
  set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$w >= $h ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set n [llength $sorted]
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    set chunk [lrange $sorted [expr {$i * $n / $k}] [expr {($i + 1) * $n / $k - 1}]]
    set cx [expr {[tcl::mathop::+ {*}[lmap p $chunk { lindex $p 1 }]] / [llength $chunk]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap p $chunk { lindex $p 2 }]] / [llength $chunk]}]
    lappend centres [list $cx $cy]
  }
  for {set round 0} {$round < 20} {incr round} {
    set parts [lrepeat $k {}]
    foreach p $sorted {
      lassign $p iterm x y
      set best 0
      set best_d inf
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if { $d < $best_d } {
          set best $i
          set best_d $d
        }
      }
      lset parts $best [concat [lindex $parts $best] [list $p]]
    }
    set moved {}
    for {set i 0} {$i < $k} {incr i} {
      set part [lindex $parts $i]
      if { [llength $part] == 0 } {
        lappend moved [lindex $centres $i]
        continue
      }
      set cx [expr {[tcl::mathop::+ {*}[lmap p $part { lindex $p 1 }]] / [llength $part]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap p $part { lindex $p 2 }]] / [llength $part]}]
      lappend moved [list $cx $cy]
    }
    if { $moved eq $centres } {
      break
    }
    set centres $moved
  }
  return [lsearch -all -inline -not -exact $parts {}]
}

# k-means keeps no count of a part's size, so a part over GATE_CLONE_MAX
# registers is split in two again, until none is over
proc gate_clone_split {parts max} {
  set done {}
  while { [llength $parts] } {
    set part [lindex $parts 0]
    set parts [lrange $parts 1 end]
    set halves {}
    if { [llength $part] > $max } {
      set halves [gate_clone_parts $part 2]
    }
    if { [llength $halves] == 2 } {
      lappend parts {*}$halves
    } else {
      lappend done $part
    }
  }
  return $done
}

set gate_clone_gates 0
set gate_clone_most 0
set gate_clone_copies 0
set gate_clone_spans {}
foreach inst [$block getInsts] {
  if { ![string match "ICG*" [[$inst getMaster] getName]] } {
    continue
  }
  set out [$inst findITerm GCLK]
  set net [$out getNet]
  if { $net eq "NULL" || [llength [$net getBTerms]] } {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [gate_clone_centre [$iterm getInst]] x y
    lappend points [list $iterm $x $y]
  }
  if { [llength $points] < 2 * $gate_clone_group || [llength $points] > $gate_clone_loads } {
    continue
  }
  set xs [lmap p $points { lindex $p 1 }]
  set ys [lmap p $points { lindex $p 2 }]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { $span <= $gate_clone_span } {
    continue
  }
  set k [expr {([llength $points] + $gate_clone_group - 1) / $gate_clone_group}]
  set parts [gate_clone_split [gate_clone_parts $points $k] $gate_clone_max]

  # the original keeps the first part; each further part gets a copy
  set master $gate_clone_master
  $inst swapMaster $master
  set index 0
  foreach part $parts {
    set cx [expr {[tcl::mathop::+ {*}[lmap p $part { lindex $p 1 }]] / [llength $part]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap p $part { lindex $p 2 }]] / [llength $part]}]
    set pxs [lmap p $part { lindex $p 1 }]
    set pys [lmap p $part { lindex $p 2 }]
    set gate_clone_most [expr {max($gate_clone_most, [llength $part])}]
    lappend gate_clone_spans [expr {([tcl::mathfunc::max {*}$pxs] - [tcl::mathfunc::min {*}$pxs] + [tcl::mathfunc::max {*}$pys] - [tcl::mathfunc::min {*}$pys]) / $dbu}]
    if { $index == 0 } {
      set gate $inst
    } else {
      set name "[$inst getName]_loc$index"
      set gate [odb::dbInst_create $block $master $name]
      if { $gate eq "NULL" } {
        error "gate_clone: cannot create $name"
      }
      foreach pin {ENA SE CLK} {
        set source [[$inst findITerm $pin] getNet]
        if { $source eq "NULL" } {
          error "gate_clone: [$inst getName]/$pin is not connected"
        }
        [$gate findITerm $pin] connect $source
      }
      set clone_net [odb::dbNet_create $block "[$net getName]_loc$index"]
      if { $clone_net eq "NULL" } {
        error "gate_clone: cannot create net [$net getName]_loc$index"
      }
      $clone_net setSigType CLOCK
      [$gate findITerm GCLK] connect $clone_net
      foreach p $part {
        set iterm [lindex $p 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      incr gate_clone_copies
    }
    $gate setLocation [expr {int($cx - [$master getWidth] / 2.0)}] [expr {int($cy - [$master getHeight] / 2.0)}]
    $gate setPlacementStatus PLACED
    set gated [[$gate findITerm GCLK] getNet]
    foreach p $part {
      set iterm [lindex $p 0]
      lappend ::gate_clone_detached [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$gated getName]]
      $iterm disconnect
    }
    incr index
  }
  incr gate_clone_gates
}
if { $gate_clone_gates } {
  set spans [lsort -real $gate_clone_spans]
  puts [format "gate_clone: %d clock gates copied %d times, parts of %.1f to %.1f um half-perimeter (median %.1f)" \
    $gate_clone_gates $gate_clone_copies [lindex $spans 0] [lindex $spans end] [lindex $spans [expr {[llength $spans] / 2}]]]
  puts "gate_clone: at most $gate_clone_most registers a gate (GATE_CLONE_MAX $gate_clone_max)"
  detailed_placement
  check_placement
  puts "gate_clone: [llength $::gate_clone_detached] register clock pins off their gates while the tree is built"
} else {
  puts "gate_clone: no clock gate over [expr {$gate_clone_span / $dbu}] um"
}
