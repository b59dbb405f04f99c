# Clock tree leaves for pins that the tree builder does not reach

# Tell whether a clock net reaches the clock's root (a port or the clock
# mux) through buffers alone. A gated branch also has tree buffers, so the
# whole way up is followed.
proc ungated_clock_net {net} {
  while { 1 } {
    if { [llength [$net getBTerms]] } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match "ICG*" $master_name] } {
      return 0
    }
    if { ![string match "BUF*" $master_name] } {
      return 1
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      return 0
    }
  }
}

# The root of a clock net: the net reached by walking up through buffers, at
# a port or at the first driver that is no buffer (the clock mux).
proc clock_root_net {net} {
  while { 1 } {
    if { [llength [$net getBTerms]] } {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    if { ![string match "BUF*" [[$inst getMaster] getName]] } {
      return [$net getName]
    }
    set up [[$inst findITerm A] getNet]
    if { $up eq "NULL" } {
      return [$net getName]
    }
    set net $up
  }
}

# Find the ungated register clock net of the clock rooted at root nearest a
# point, because a gated branch would gate the memory too, and a leaf of
# another clock would clock it wrongly: top run 13 hung core_clk_out's port
# buffer on a fab_clk leaf, which the sign-off's equivalence check and
# gate-level simulation found. A leaf that already drives a memory is passed
# over, since a second one slowed its registers by 70 ps.
proc nearest_register_clock_net {x y taken root} {
  set best ""
  set best_distance 0
  set judged [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![string match "*DFF*" $master_name] && ![string match "SDF*" $master_name] } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
      continue
    }
    set net [$clock_pin getNet]
    set name [$net getName]
    if { ![dict exists $judged $name] } {
      dict set judged $name [expr {[ungated_clock_net $net] && [clock_root_net $net] eq $root}]
    }
    if { ![dict get $judged $name] || $name in $taken } {
      continue
    }
    lassign [$inst getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

