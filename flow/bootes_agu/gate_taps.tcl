# Clock gate taps

# The tree builder hangs the clock gates on the same leaves as the ungated
# registers, so every gated register sits a gate and two or three buffers
# further down, 85 to 130 ps after the others at SS. Each gate is moved up
# the tree by as many buffers as its registers are late. This is the
# balancing that the tree builder leaves out here (clock_trunk.tcl).
# A moved gate hangs on a tap of the upper net, a buffer beside the gate
# whose input joins that net's driver's input, rather than on the net
# itself: in top run 14, 73 loads on one upper net, some 62 um from its
# buffer, gave the gates' clock pins a 0.54 ns slew at TT, and in top run
# 15's first tree 60 loads (170 fF) on one net made an entry-queue row gate
# 120 ps later than its neighbour at FF. A cap of 16 loads a net instead
# left gated groups up to 177 ps late (its second tree).
set block [ord::get_db_block]
set ::gate_tap_reach [expr {[info exists ::env(GATE_TAP_REACH)] ? $::env(GATE_TAP_REACH) : 40.0}]
set ::gate_tap_loads [expr {[info exists ::env(GATE_TAP_LOADS)] ? $::env(GATE_TAP_LOADS) : 12}]
# Each tap is a further load on the net above the one it copies. With the
# gate copies of gate_clone.tcl (460 gates on run 23's first tree), one such
# net took 37 taps over 60 um and 136 fF, and the branch beside them arrived
# 120 ps after the registers' mean at FF, a port register among them. So a
# net takes new taps only up to GATE_TAP_PARENT_LOADS loads (16 unless set);
# past that a gate goes to its next best level.
set ::gate_tap_parent_loads [expr {[info exists ::env(GATE_TAP_PARENT_LOADS)] ? $::env(GATE_TAP_PARENT_LOADS) : 16}]
set ::gate_tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::gate_tap_count 0
set ::gate_taps [dict create]
estimate_parasitics -placement

# the slow corner's arrival of a clock pin
proc slow_arrival {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $arrival core_clk slow]
}

# the clock gate above a register's clock pin, or none
proc gate_above {iterm} {
  set net [$iterm getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match "ICG*" $master] } {
      return [$inst getName]
    }
    if { ![string match "BUF*" $master] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# mean arrival of the ungated registers and of each gate's registers
proc gate_groups {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set groups [dict create]
  dict for {pin corners} $pins {
    set gate [gate_above [sta::sta_to_db_pin $pin]]
    dict lappend groups $gate [dict get $corners slow]
  }
  set result [dict create]
  dict for {gate times} $groups {
    dict set result $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $result
}

# A tap on an upper tree net near a gate: a buffer whose input joins the
# input net of the net's own driver, so that its output switches about when
# that net does. A tap takes up to GATE_TAP_LOADS gates within
# GATE_TAP_REACH um of it.
proc gate_tap {net gate_x gate_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [$net getName]
  if { [dict exists $::gate_taps $name] } {
    foreach tap [dict get $::gate_taps $name] {
      set tap_net [[$tap findITerm Y] getNet]
      lassign [$tap getLocation] tx ty
      set reach [expr {(abs($tx - $gate_x) + abs($ty - $gate_y)) / double($dbu)}]
      if { $reach <= $::gate_tap_reach && [llength [$tap_net getITerms]] <= $::gate_tap_loads } {
        return $tap_net
      }
    }
  }
  set driver [[$net getFirstOutput] getInst]
  set input_net [[$driver findITerm A] getNet]
  if { [llength [$input_net getITerms]] - 1 >= $::gate_tap_parent_loads } {
    return ""
  }
  set tap_name gate_tap_$::gate_tap_count
  incr ::gate_tap_count
  set tap [odb::dbInst_create $block $::gate_tap_master $tap_name]
  $tap setLocation $gate_x $gate_y
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $input_net
  set tap_net [odb::dbNet_create $block clknet_$tap_name]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  dict lappend ::gate_taps $name $tap
  return $tap_net
}

# Move each gate to a tap of the tree net whose arrival is earlier by its
# lateness. A second pass takes up the gates whose lateness changed.
proc move_gates {pass} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set groups [gate_groups]
  set plain [dict get $groups ""]
  puts [format "gate_taps: pass %d, ungated registers mean %.1f ps at SS, %d clock gates" \
    $pass [expr {$plain * 1e12}] [expr {[dict size $groups] - 1}]]
  set moved 0
  dict for {gate mean} $groups {
    if { $gate eq "" } {
      continue
    }
    set late [expr {$mean - $plain}]
    set clock_pin [[$block findInst $gate] findITerm CLK]
    lassign [[$block findInst $gate] getLocation] gate_x gate_y
    set net [$clock_pin getNet]
    set start [slow_arrival [sta::find_pin $gate/CLK]]
    set candidates [list [list [expr {abs($late)}] $net]]
    while { 1 } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set inst [$driver getInst]
      if { ![string match "clkbuf_*" [$inst getName]] && ![string match "gate_tap_*" [$inst getName]] } {
        break
      }
      set net [[$inst findITerm A] getNet]
      set up [$net getFirstOutput]
      if { $up eq "NULL" || ![string match "clkbuf_*" [[$up getInst] getName]] } {
        break
      }
      set arrival [slow_arrival [sta::find_pin [$inst getName]/A]]
      lappend candidates [list [expr {abs($late - ($start - $arrival))}] $net]
    }
    # the best level whose net can take the gate; its own net always can
    foreach candidate [lsort -real -index 0 $candidates] {
      set best [lindex $candidate 1]
      if { $best eq [$clock_pin getNet] } {
        break
      }
      set tap_net [gate_tap $best $gate_x $gate_y]
      if { $tap_net ne "" } {
        $clock_pin disconnect
        $clock_pin connect $tap_net
        incr moved
        break
      }
    }
  }
  puts "gate_taps: pass $pass moved $moved clock gates up the tree, $::gate_tap_count taps"
}
move_gates 1
move_gates 2

# taps that the second pass emptied are only load on the net above
set removed 0
foreach tap [$block getInsts] {
  if { ![string match "gate_tap_*" [$tap getName]] } {
    continue
  }
  set tap_net [[$tap findITerm Y] getNet]
  if { [llength [$tap_net getITerms]] > 1 } {
    continue
  }
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $tap_net
  incr removed
}
puts "gate_taps: $removed taps left without a gate removed"

# report the groups again
estimate_parasitics -placement
set groups [gate_groups]
set plain [dict get $groups ""]
set spread {}
dict for {gate mean} $groups {
  lappend spread [expr {($mean - $plain) * 1e12}]
}
set spread [lsort -real $spread]
puts [format "gate_taps: gated groups from %.1f to %.1f ps after the ungated registers at SS" \
  [lindex $spread 0] [lindex $spread end]]
