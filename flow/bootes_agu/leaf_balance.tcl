# Leaf balance of the core register tree
#
# The tree builder is run without its insertion-delay balancing (config.mk),
# and its leaves reach the registers over a wide spread: in top run 14 the
# core registers' clock arrived from 472 to 600 ps at SS (mean 541), the
# port registers 81 ps from the mean against the sign-off's window of
# 46.9 ps, and 7,279 hold buffers went in after the tree. Here each early
# leaf is delayed: the register clock pins are grouped by the cell that
# drives their net (a leaf buffer or a clock gate), and a group whose mean
# arrival at SS lies more than LEAF_BALANCE_SLACK ps before the mean of all
# core registers gets delay buffers ahead of that cell's clock input, one
# for each LEAF_BALANCE_STEP ps that it is early. The registers' mean rises
# with each pass, so four passes are made.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_slack [expr {([info exists ::env(LEAF_BALANCE_SLACK)] ? $::env(LEAF_BALANCE_SLACK) : 12.0) * 1e-12}]
set leaf_step [expr {([info exists ::env(LEAF_BALANCE_STEP)] ? $::env(LEAF_BALANCE_STEP) : 18.0) * 1e-12}]
set ::leaf_master_obj [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set ::leaf_delay_count 0

# the clock input of a tree cell
proc leaf_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    return [$inst findITerm CLK]
  }
  if { [string match BUF* $master] } {
    return [$inst findITerm A]
  }
  return NULL
}

# mean slow-corner arrival of each group of register clock pins, keyed by
# the name of the driving cell, and of all of them
proc leaf_groups {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set groups [dict create]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    dict lappend groups [[$driver getInst] getName] [dict get $corners slow]
  }
  set result [dict create]
  dict for {driver times} $groups {
    dict set result $driver [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
  }
  return [list [dict get $means slow] $result]
}

# put count delay buffers ahead of a cell's clock input
proc leaf_delay {inst count} {
  set block [ord::get_db_block]
  set input [leaf_clock_input $inst]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [$input getNet]
    set name leaf_delay_$::leaf_delay_count
    incr ::leaf_delay_count
    set delay [odb::dbInst_create $block $::leaf_master_obj $name]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block clknet_$name]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed
    $input disconnect
    $input connect $delayed
  }
}

for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  lassign [leaf_groups] mean groups
  set times {}
  set added 0
  set delayed 0
  dict for {driver entry} $groups {
    lassign $entry group_mean size
    lappend times $group_mean
    set early [expr {$mean - $group_mean - $leaf_slack}]
    if { $early <= 0 } {
      continue
    }
    set inst [$block findInst $driver]
    if { $inst eq "NULL" || [leaf_clock_input $inst] eq "NULL" } {
      continue
    }
    set count [expr {min(12, int(ceil($early / $leaf_step)))}]
    leaf_delay $inst $count
    incr added $count
    incr delayed
  }
  set times [lsort -real $times]
  puts [format "leaf_balance: pass %d, registers mean %.1f ps at SS, %d groups from %.1f to %.1f ps, %d delayed by %d buffers" \
    $pass [expr {$mean * 1e12}] [llength $times] [expr {[lindex $times 0] * 1e12}] [expr {[lindex $times end] * 1e12}] \
    $delayed $added]
  global_connect
}
estimate_parasitics -placement
lassign [leaf_groups] mean groups
set spread {}
dict for {driver entry} $groups {
  lappend spread [lindex $entry 0]
}
set spread [lsort -real $spread]
puts [format "leaf_balance: registers mean %.1f ps at SS, groups from %.1f to %.1f ps, %d delay buffers in all" \
  [expr {$mean * 1e12}] [expr {[lindex $spread 0] * 1e12}] [expr {[lindex $spread end] * 1e12}] $::leaf_delay_count]
