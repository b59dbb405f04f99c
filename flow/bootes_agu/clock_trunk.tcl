# Core clock trunk

source [file join [file dirname [info script]] geometry.tcl]
fp_compute
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if { ![info exists ::trunk_sinks] || ![llength $::trunk_sinks] } {
  error "clock_trunk: no slice clock pins were taken off the clock net"
}

# find the root net and the tree's root buffer
set root_net [$block findNet [lindex $::trunk_sinks 0 1]]
if { $root_net eq "NULL" } {
  error "clock_trunk: root net [lindex $::trunk_sinks 0 1] is gone after the tree"
}
set root_driver [[$root_net getFirstOutput] getInst]
set trunk_master ""
foreach iterm [$root_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if { [$iterm isInputSignal] && [string match "BUF*" [$master getName]] } {
    set trunk_master $master
  }
}
if { $trunk_master eq "" } {
  error "clock_trunk: no tree buffer on [$root_net getName]"
}
set delay_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
lassign [$root_driver getLocation] root_x root_y
set root_x [expr {$root_x / double($dbu)}]
set root_y [expr {$root_y / double($dbu)}]

proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  # A net named like its driver reads in a SPEF as that driver's pin.
  set output_net [odb::dbNet_create $block clknet_$name]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Place the trunk from the clock mux to the die centre: up past the PLL
# keep-out, across to the spine's centre line, then up to the centre, where
# the last buffer reaches the four mirrored slice pins at equal length.
set centre_x [expr {($::fp(spine_x0) + $::fp(spine_x1)) / 2.0}]
set centre_y [expr {$::fp(die_h) / 2.0}]
set start_y [expr {$::fp(keepout_y1) + 4.0}]
set points [list \
  [list $root_x $start_y] \
  [list $centre_x [expr {($start_y + $centre_y) / 2.0}]] \
  [list $centre_x $centre_y]]
set net $root_net
set stage 0
foreach point $points {
  lassign $point x y
  set net [clock_buffer clock_trunk_$stage $trunk_master $x $y $net]
  puts [format "clock_trunk: clock_trunk_%d (%s) at %.1f %.1f um" $stage [$trunk_master getName] $x $y]
  incr stage
}

# One buffer beside each slice pin, so that the pins see a sharp edge: the
# centre buffer alone drove 106 fF and gave them a 207 ps slew at FF.
set last $net
foreach sink $::trunk_sinks {
  set inst [$block findInst [lindex $sink 0]]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set side [expr {$x < $centre_x ? 1.0 : -1.0}]
  set leaf [clock_buffer clock_trunk_[$inst getName] $trunk_master [expr {$x + 3.0 * $side}] $y $last]
  $clock_pin connect $leaf
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  puts [format "clock_trunk: %s/clk %.1f um from the trunk's centre" [$inst getName] $distance]
}
global_connect

# the slice insertion delay of each corner, from the slice's views
proc slice_insertion {corner} {
  set name [string toupper $corner]_LIB_FILES
  foreach file $::env($name) {
    if { ![string match "agu_slice_*.lib" [file tail $file]] } {
      continue
    }
    set path [file rootname $file].insertion
    if { ![file readable $path] } {
      error "clock_trunk: no slice insertion delay $path"
    }
    set stream [open $path]
    set value [string trim [read $stream]]
    close $stream
    if { ![string is double -strict $value] } {
      error "clock_trunk: $path holds no delay"
    }
    return [expr {$value * 1e-12}]
  }
  error "clock_trunk: no slice view among the $corner libraries"
}

# Put a delay buffer ahead of loads that share one net
proc delay_loads {name loads x y} {
  set net [[lindex $loads 0] getNet]
  set delayed [clock_buffer $name $::trunk_delay_master $x $y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  global_connect
  return $name
}

# take a delay buffer out again
proc remove_delay {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}

# the loads of the root net, but for the listed instances
proc root_loads {skip} {
  set loads {}
  foreach iterm [$::trunk_root_net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getInst] getName] ni $skip } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Balance two sides at both corners. The measure gives each corner's gap in
# seconds, positive where the first side is early. A delay buffer goes ahead
# of the early side as long as it makes the larger of the two gaps smaller,
# because the trunk's long wires and the trees scale differently between the
# corners.
proc balance {label measure delay_first delay_second} {
  set count 0
  set added {}
  while { 1 } {
    estimate_parasitics -placement
    set gaps [{*}$measure]
    set sum 0.0
    set worst 0.0
    dict for {corner gap} $gaps {
      set sum [expr {$sum + $gap}]
      set worst [expr {max($worst, abs($gap))}]
      puts [format "clock_trunk: %s %s gap %.1f ps after %d delay buffers" $label $corner [expr {$gap * 1e12}] $count]
    }
    if { [info exists last_worst] && $worst >= $last_worst } {
      remove_delay [lindex $added end]
      incr count -1
      estimate_parasitics -placement
      break
    }
    if { $worst < 3e-12 } {
      break
    }
    if { $count >= 24 } {
      error "clock_trunk: $label not balanced after $count delay buffers"
    }
    set last_worst $worst
    if { $sum > 0 } {
      lappend added [{*}$delay_first ${label}_delay_$count]
    } else {
      lappend added [{*}$delay_second ${label}_delay_$count]
    }
    incr count
  }
  puts "clock_trunk: $label balanced with $count delay buffers"
}

# The constraints' own arrival procedures measure the registers' mean, as
# the port budgets do.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::trunk_root_net $root_net
set ::trunk_delay_master $delay_master
set ::trunk_root_x $root_x
set ::trunk_root_y $root_y
set ::trunk_centre [list $centre_x $centre_y]

# bring the gated registers to the others
source [file join [file dirname [info script]] gate_taps.tcl]
# cut the widest leaves in two
source [file join [file dirname [info script]] leaf_split.tcl]
# then the early leaves to the registers' mean
source [file join [file dirname [info script]] leaf_balance.tcl]

# clock arrival at the slices' registers against the top's registers
proc trunk_gaps {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set gaps {}
  dict for {corner mean} $means {
    set latest 0
    foreach sink $::trunk_sinks {
      set pin [get_pins [lindex $sink 0]/clk]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set latest [expr {max($latest, [dict get $arrival core_clk $corner])}]
    }
    set slices [expr {$latest + [slice_insertion $corner]}]
    puts [format "clock_trunk: %s top registers mean %.1f ps, slice registers %.1f ps" \
      $corner [expr {$mean * 1e12}] [expr {$slices * 1e12}]]
    dict set gaps $corner [expr {$slices - $mean}]
  }
  return $gaps
}
proc delay_top_tree {name} {
  return [delay_loads $name [root_loads [list clock_trunk_0]] $::trunk_root_x [expr {$::trunk_root_y + 3.0}]]
}
proc delay_trunk {name} {
  set last [[ord::get_db_block] findInst clock_trunk_2]
  lassign $::trunk_centre x y
  return [delay_loads $name [list [$last findITerm A]] $x [expr {$y - 10.0}]]
}
balance trunk trunk_gaps delay_top_tree delay_trunk

# In shift mode scan_clk reaches the fabric clock's flops through their own
# tree, which is short, and the core clock's through the trunk and its
# delay buffers, so the fabric flops were clocked up to 290 ps earlier at SS
# and every path from them into core flops missed hold by as much (top
# run 14's sign-off, shift mode). The fabric tree is delayed from its clock
# mux until its registers' mean arrival from the mux equals that of the
# core registers from theirs. The clocks are asynchronous in functional
# mode, where the fabric ports' budgets count from the new mean arrival.
proc fab_gaps {} {
  lassign [::clock_arrival::measure core_clk] name pins core_means
  lassign [::clock_arrival::measure fab_clk] name pins fab_means
  set core_mux [::clock_arrival::at_vertex [lindex [[get_pins u_core_clk_mux.u_mux/Y] vertices] 0] rise]
  set fab_mux [::clock_arrival::at_vertex [lindex [[get_pins u_fab_clk_mux.u_mux/Y] vertices] 0] rise]
  set gaps {}
  dict for {corner core_mean} $core_means {
    set core_tree [expr {$core_mean - [dict get $core_mux core_clk $corner]}]
    set fab_tree [expr {[dict get $fab_means $corner] - [dict get $fab_mux fab_clk $corner]}]
    puts [format "clock_trunk: %s core tree %.1f ps, fabric tree %.1f ps from their muxes" \
      $corner [expr {$core_tree * 1e12}] [expr {$fab_tree * 1e12}]]
    dict set gaps $corner [expr {$core_tree - $fab_tree}]
  }
  return $gaps
}
proc delay_fab_tree {name master} {
  set block [ord::get_db_block]
  set mux [$block findInst u_fab_clk_mux.u_mux]
  set net [[$mux findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  lassign [$mux getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set saved $::trunk_delay_master
  set ::trunk_delay_master [[ord::get_db] findMaster $master]
  delay_loads $name $loads [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}]
  set ::trunk_delay_master $saved
  return $name
}
# coarse steps with a delay cell while the gap is wide, then buffers as long
# as the larger gap of the two corners shrinks
set fab_count 0
set fab_last_worst ""
while { 1 } {
  estimate_parasitics -placement
  set gaps [fab_gaps]
  set least [tcl::mathfunc::min {*}[dict values $gaps]]
  set worst 0.0
  dict for {corner gap} $gaps {
    set worst [expr {max($worst, abs($gap))}]
    puts [format "clock_trunk: fabric %s gap %.1f ps after %d delay cells" $corner [expr {$gap * 1e12}] $fab_count]
  }
  if { $fab_last_worst ne "" && $worst >= $fab_last_worst } {
    remove_delay fab_delay_[expr {$fab_count - 1}]
    incr fab_count -1
    estimate_parasitics -placement
    break
  }
  if { $least < 3e-12 } {
    break
  }
  if { $fab_count >= 40 } {
    error "clock_trunk: fabric tree not balanced after $fab_count delay cells"
  }
  set fab_last_worst $worst
  if { $least > 60e-12 } {
    delay_fab_tree fab_delay_$fab_count HB4xp67_ASAP7_75t_L
  } else {
    delay_fab_tree fab_delay_$fab_count BUFx6f_ASAP7_75t_L
  }
  incr fab_count
}
puts "clock_trunk: fabric tree balanced with $fab_count delay cells"
