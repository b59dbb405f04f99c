# Top-level pin placement

source [file join [file dirname [info script]] geometry.tcl]
fp_compute

# Track grids of the pin layers (offset, pitch) and pin shapes (width, depth)
set ::fp(track_M5) {0.012 0.048}
set ::fp(track_M7) {0.016 0.064}
set ::fp(shape_M5) {0.024 0.2}
set ::fp(shape_M7) {0.032 0.2}
set ::fp(group_gap) 1.0

proc fp_bits {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      utl::error FLW 9010 "No port matches $pattern."
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# True where a pin would sit under a supply strap of its own layer
proc fp_under_strap {layer x} {
  if {$layer eq "M5"} {
    set prefix m5
  } elseif {$layer eq "M7"} {
    set prefix m7
  } else {
    return 0
  }
  set width $::fp(${prefix}_width)
  set margin 0.1
  foreach start [list $::fp(${prefix}_offset) \
      [expr {$::fp(${prefix}_offset) + $width + $::fp(${prefix}_spacing)}]] {
    set phase [expr {fmod($x - $start + $margin, $::fp(${prefix}_pitch))}]
    if {$phase < 0} {
      set phase [expr {$phase + $::fp(${prefix}_pitch)}]
    }
    if {$phase < $width + 2 * $margin} {
      return 1
    }
  }
  return 0
}

proc fp_next_slot {layer x direction} {
  lassign $::fp(track_$layer) offset pitch
  set track [expr {$direction > 0 ? ceil(($x - $offset) / $pitch) : floor(($x - $offset) / $pitch)}]
  set slot [expr {$offset + $track * $pitch}]
  while {[fp_under_strap $layer $slot]} {
    set slot [expr {$slot + $direction * $pitch}]
  }
  return $slot
}

# Place pins in a row from x_start, outward in direction (+1 or -1). Four pins
# go on M5 for every three on M7, so both layers advance at the same rate and
# a bus keeps its order along the edge. Returns the x beyond the last pin.
proc fp_place_row {names edge x_start direction} {
  set pattern {M5 M7 M5 M7 M5 M7 M5}
  set cursor(M5) $x_start
  set cursor(M7) $x_start
  set y [expr {$edge eq "bottom" ? 0.0 : $::fp(die_h)}]
  set k 0
  foreach name $names {
    set layer [lindex $pattern [expr {$k % [llength $pattern]}]]
    incr k
    set x [fp_next_slot $layer $cursor($layer) $direction]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size $::fp(shape_$layer) -force_to_die_boundary
    set step [expr {2 * [lindex $::fp(track_$layer) 1]}]
    set cursor($layer) [expr {$x + $direction * $step}]
  }
  set reach [expr {$direction > 0 ? max($cursor(M5), $cursor(M7)) : min($cursor(M5), $cursor(M7))}]
  puts "Placed [llength $names] pins on the $edge edge from [format %.3f $x_start] to [format %.3f $reach]"
  return [expr {$reach + $direction * $::fp(group_gap)}]
}

# Bottom edge, left of the PLL keep-out: lower weight half, then NoC writes.
# Everything here climbs the spine's left lane past the PLL.
set x [expr {$::fp(keepout_x0) - $::fp(group_gap)}]
set wt_in [fp_bits wt_in*]
set x [fp_place_row [lrange $wt_in 0 258] bottom $x -1]
set x [fp_place_row [fp_bits noc_wr_valid noc_wr_ready noc_wr_addr* noc_wr_scale* noc_wr_data*] bottom $x -1]

# Bottom edge, right of the keep-out: clocks, resets and test controls next to
# the PLL and the clock muxes, then the upper weight half, tokens, AHB and scan.
set x [expr {$::fp(keepout_x1) + $::fp(group_gap)}]
set x [fp_place_row [fp_bits ref_clk core_clk_out fab_clk scan_clk] bottom $x 1]
set x [fp_place_row [fp_bits core_rst_n fab_rst_n scan_mode scan_en] bottom $x 1]
set x [fp_place_row [lrange $wt_in 259 end] bottom $x 1]
set x [fp_place_row [fp_bits tok_valid tok_ready tok_data*] bottom $x 1]
set x [fp_place_row [fp_bits ahb_*] bottom $x 1]
set x [fp_place_row [fp_bits scan_in* scan_out*] bottom $x 1]

# Top edge: the tile output over the spine, under the beat buffer, and the
# weight bus halves beside it over the upper slices.
set tile [fp_bits tile_valid tile_ready tile_exp* tile_mask* tile_end tile_last tile_error* tile_data*]
set tile_span [expr {[llength $tile] * 4 / 7.0 * 2 * [lindex $::fp(track_M5) 1]}]
set x [expr {($::fp(spine_x0) + $::fp(spine_x1) - $tile_span) / 2.0}]
fp_place_row $tile top $x 1

set wt_out [fp_bits wt_out*]
fp_place_row [lrange $wt_out 0 258] top [expr {$::fp(spine_x0) - $::fp(group_gap)}] -1
fp_place_row [lrange $wt_out 259 end] top [expr {$::fp(spine_x1) + $::fp(group_gap)}] 1
