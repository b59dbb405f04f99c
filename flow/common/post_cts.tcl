# Clock tree completion and timing repair

source [file join [file dirname [info script]] legalize.tcl]
set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_leaf.tcl]

# hang the detached clock pins on the register tree
if { [info exists ::detached_clock_pins] } {
  set taken {}
  foreach entry $::detached_clock_pins {
    lassign $entry name root_net pin
    if { $pin eq "" } {
      set pin clk
    }
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found px py
    if { !$found } {
      set px [$box xMin]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set net [nearest_register_clock_net $px $py $taken [clock_root_net [$block findNet $root_net]]]
    if { $net eq "" } {
      error "post_cts: no register clock net for $name/$pin"
    }

    $iterm connect $net
    lappend taken [$net getName]
    puts "post_cts: $name/$pin on [$net getName], driven by [[[$net getFirstOutput] getInst] getName]"
  }
}

# Read the constraints again, now that the port budgets can count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_clock_skew

# Print the spread of register clock arrivals at each corner, gated branches
# included, against the mean that the port budgets count from.
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set by_corner [dict create]
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend by_corner $corner $time
    }
  }
  dict for {corner times} $by_corner {
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set count [llength $sorted]
    puts [format "post_cts: %s %s registers %d, clock arrival min %.1f p10 %.1f mean %.1f p90 %.1f max %.1f ps" \
      $clock $corner $count [expr {[lindex $sorted 0] * 1e12}] [expr {[lindex $sorted [expr {$count / 10}]] * 1e12}] \
      [expr {$mean * 1e12}] [expr {[lindex $sorted [expr {$count * 9 / 10}]] * 1e12}] [expr {[lindex $sorted end] * 1e12}]]
  }
}

# Repair setup and hold at both corners, then legalize. The platform bars
# every cell named *xp*, the hold buffers (HB*xp67) among them, and hold
# repair with plain buffers ran out of its buffer share on the memory and
# scan inputs, so the hold buffers are freed here.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source [file join [file dirname [info script]] report_timing.tcl]
