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
    lappend taken [$net getName]

    if { ![[$inst getMaster] isBlock] } {
      $iterm connect $net
      puts "post_cts: $name/$pin on [$net getName], driven by [[[$net getFirstOutput] getInst] getName]"
      continue
    }

    # A memory gets a leaf buffer of its own, a sibling of the nearest
    # register leaf's buffer on the same parent net, placed beside its clock
    # pin. Hung on the register leaf itself, the memory's pin on the macro's
    # far edge drew that leaf's wire out: after global routing the five
    # register leaves that held a memory were the only ones over 50 ps of
    # clock slew at TT (slice run M, up to 91.8 ps), each driven by a BUFx24,
    # the largest buffer (runs/probes/clock_leaf_sizing.tcl).
    set leaf_driver [[$net getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    if { $parent eq "NULL" } {
      error "post_cts: the leaf buffer [$leaf_driver getName] has no input net"
    }
    set label [string map {. _ / _ [ _ ] _} $name]
    set master [$leaf_driver getMaster]
    set buffer [odb::dbInst_create $block $master "clkbuf_memory_$label"]
    set memory_net [odb::dbNet_create $block "clknet_memory_$label"]
    $memory_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $memory_net
    $iterm connect $memory_net
    # beside the pin, outside the macro; legalized with the repair below
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max($px - [$master getWidth] - 1000, [$core xMin]), [$core xMax] - [$master getWidth])}] \
      [expr {min(max($py, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setPlacementStatus PLACED
    puts "post_cts: $name/$pin on [$memory_net getName], driven by [$buffer getName] ([$master getName]) on [$parent getName], the parent of [$net getName]"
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
