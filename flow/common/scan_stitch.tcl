# Scan chain stitching

# Chain i runs from port scan_in[i] to port scan_out[i]. The placed scan
# flops are cut by height into as many strips of equal count as there are
# chains, and each strip is walked in bands about ten rows tall, alternately
# westward and eastward, with an even band count so the chain starts and ends
# on the east side, next to the pins. SDFH has only an inverted output, so
# every stage inverts the shifted data.
#
# Flops whose clock comes from a root named in SCAN_TAIL_ROOTS move to the
# end of their chain, in their walking order. In shift mode one scan clock
# reaches every flop, but through each functional clock's own tree, so a
# chain that passes from one tree to another is timed across their skew.
# With the other trees' flops last, a chain crosses once, from the core
# tree into the other, and never back.
#
# SCAN_PORT_BUFFER names a buffer master that goes between each scan port
# and its chain, so that no port drives or loads a flop's pin directly.
set scan_flop_pattern {SDFH*}
set band_height 2.7

set block [ord::get_db_block]

proc stitch_connect {iterm net} {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# net on a flop's output, created if the output is unused
proc stitch_output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# The root of an instance's clock: the first driver up the clock pin's net
# that is neither a buffer, an inverter nor a clock gate, or the port.
proc stitch_clock_root {inst} {
  set iterm [$inst findITerm CLK]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "scan stitch: [$inst getName] has no clock net"
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if { [llength [$net getBTerms]] } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set up [$driver getInst]
    set master [[$up getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$up findITerm CLK] getNet]
    } elseif { [string match BUF* $master] || [string match INV* $master] } {
      set net [[$up findITerm A] getNet]
    } else {
      return [$up getName]
    }
    if { $net eq "NULL" } {
      error "scan stitch: clock path above [$inst getName] is open at [$up getName]"
    }
  }
  error "scan stitch: no clock root within 64 cells above [$inst getName]"
}

# a buffer of SCAN_PORT_BUFFER beside a port, between two nets
proc stitch_port_buffer {bterm input_net output_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  if { $master eq "NULL" } {
    error "scan stitch: no master $::env(SCAN_PORT_BUFFER)"
  }
  set inst [odb::dbInst_create $block $master "scan_port_[string map {[ _ ] {}} [$bterm getName]]"]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $inst
}

# Chains follow the scan_in bus, or take the bits that SCAN_CHAINS lists
# where other bits belong to hardened blocks.
set chain_bits {}
if { [info exists ::env(SCAN_CHAINS)] } {
  set chain_bits $::env(SCAN_CHAINS)
} else {
  while { [$block findBTerm "scan_in\[[llength $chain_bits]\]"] != "NULL" } {
    lappend chain_bits [llength $chain_bits]
  }
}
set chains [llength $chain_bits]
if { $chains == 0 } {
  error "scan stitch: no scan_in ports"
}
foreach bit $chain_bits {
  if { [$block findBTerm "scan_in\[$bit\]"] == "NULL" || [$block findBTerm "scan_out\[$bit\]"] == "NULL" } {
    error "scan stitch: no scan_in or scan_out port for chain $bit"
  }
}

# A synchronizer's first stage must not end a chain, where the capture from
# scan_out would be timed against a metastable flop.
set tail_exclude {}
if { [info exists ::env(SCAN_TAIL_EXCLUDE)] } {
  set tail_exclude $::env(SCAN_TAIL_EXCLUDE)
}

set tail_roots {}
if { [info exists ::env(SCAN_TAIL_ROOTS)] } {
  set tail_roots $::env(SCAN_TAIL_ROOTS)
}

# placed scan flops with their centres and whether they go to a chain's tail
set flops {}
set roots [dict create]
foreach inst [$block getInsts] {
  if { [string match $scan_flop_pattern [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    set tail 0
    if { [llength $tail_roots] } {
      set root [stitch_clock_root $inst]
      dict incr roots $root
      foreach pattern $tail_roots {
        if { [string match $pattern $root] } {
          set tail 1
        }
      }
    }
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $tail]
  }
}
dict for {root count} $roots {
  puts "scan stitch: $count flops clocked from $root"
}
if { [llength $tail_roots] } {
  set tails 0
  foreach flop $flops {
    incr tails [lindex $flop 3]
  }
  if { !$tails } {
    error "scan stitch: no flop is clocked from a root of SCAN_TAIL_ROOTS ($tail_roots)"
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set per_chain [expr {int(ceil(double($total) / $chains))}]
set band_dbu [expr {$band_height * [$block getDbUnitsPerMicron]}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  if { ![llength $strip] } {
    error "scan stitch: chain $chain is empty"
  }

  # order the strip in serpentine bands
  set y_low [lindex $strip 0 2]
  set y_high [lindex $strip end 2]
  set bands [expr {max(2, 2 * int(round(($y_high - $y_low) / (2.0 * $band_dbu))))}]
  set keyed {}
  foreach flop $strip {
    lassign $flop inst x y tail
    set band [expr {min($bands - 1, int(double($y - $y_low) / ($y_high - $y_low + 1) * $bands))}]
    set along [expr {$band % 2 ? $x : -$x}]
    lappend keyed [list $band $along $inst $tail]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  # the other trees' flops last, in walking order (lsort is stable)
  set keyed [lsort -integer -index 3 $keyed]
  set chain_tails 0
  foreach entry $keyed {
    incr chain_tails [lindex $entry 3]
  }

  # move an excluded flop away from the end of the chain
  set last [expr {[llength $keyed] - 1}]
  for {set position $last} {$position > 0} {incr position -1} {
    set name [[lindex $keyed $position 2] getName]
    set excluded 0
    foreach pattern $tail_exclude {
      if { [string match $pattern $name] } {
        set excluded 1
      }
    }
    if { !$excluded } {
      break
    }
  }
  if { $position != $last } {
    set keyed [concat [lreplace $keyed $position $position] [list [lindex $keyed $position]]]
    puts "scan stitch: [[lindex $keyed end 2] getName] ends the chain in place of a synchronizer stage"
  }

  # scan_in to the first flop
  set bit [lindex $chain_bits $chain]
  set in_term [$block findBTerm "scan_in\[$bit\]"]
  set previous [$in_term getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
    $in_term connect $previous
  }
  if { [info exists ::env(SCAN_PORT_BUFFER)] } {
    set buffered [odb::dbNet_create $block "scan_in_${bit}_buffered"]
    stitch_port_buffer $in_term $previous $buffered
    set previous $buffered
  }

  foreach entry $keyed {
    set inst [lindex $entry 2]
    stitch_connect [$inst findITerm SI] $previous
    set previous [stitch_output_net $inst]
  }

  # last flop to scan_out, dropping the tie cell that held the port low
  set out_term [$block findBTerm "scan_out\[$bit\]"]
  set old_net [$out_term getNet]
  if { $old_net != "NULL" } {
    $out_term disconnect
    set drivers [$old_net getITerms]
    if { [llength $drivers] == 1 && [string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]] } {
      odb::dbInst_destroy [[lindex $drivers 0] getInst]
      odb::dbNet_destroy $old_net
    }
  }
  if { [info exists ::env(SCAN_PORT_BUFFER)] } {
    set port_net [odb::dbNet_create $block "scan_out_${bit}_port"]
    $out_term connect $port_net
    stitch_port_buffer $out_term $previous $port_net
  } else {
    $out_term connect $previous
  }

  puts "scan stitch: chain $bit with [llength $keyed] flops in $bands bands, the last $chain_tails on other clock trees"
}

# the port buffers' supply pins, which the placed-database check found open
# until a later stage connected them
if { [info exists ::env(SCAN_PORT_BUFFER)] } {
  global_connect
}
