# Placed database checks

# Run through the flow's make target 'run' (scripts/check_placed.sh), which
# sets the platform variables. Reads CHECK_ODB and CHECK_SDC.

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# load the placed database and the committed constraints
foreach name {CHECK_ODB CHECK_SDC} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "FAIL $name names no file"
    puts "check_placed: FAIL"
    exit 1
  }
}
puts "check_placed: $::env(CHECK_ODB) with $::env(CHECK_SDC)"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
puts "check_placed: constraints"
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]

# unconstrained endpoints
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints
}
set unconstrained 0
set in_list 0
foreach line [split $setup_report "\n"] {
  if { [regexp {unconstrained endpoints} $line] } {
    set in_list 1
    continue
  }
  if { $in_list && [string trim $line] ne "" } {
    incr unconstrained
    if { $unconstrained <= 10 } {
      puts "  unconstrained: [string trim $line]"
    }
  }
}
if { $unconstrained > 0 } {
  fail "$unconstrained unconstrained endpoints"
} else {
  puts "pass no unconstrained endpoint"
}

# macros: placed, fixed, inside the die, on the grid, no overlap
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
set macro_count 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr macro_count
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if { $x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax] } {
    fail "macro $name lies outside the die"
  }
  set origin [$inst getOrigin]
  if { [lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0 } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if { $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1 } {
      fail "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name $x0 $y0 $x1 $y1]
}
if { $macro_count == 0 } {
  fail "no macro found"
} else {
  puts "checked $macro_count macros"
}

# every supply pin on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr unconnected
      if { $unconnected <= 10 } {
        puts "  unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $unconnected > 0 } {
  fail "$unconnected supply pins not on a supply net"
} else {
  puts "pass every supply pin connected"
}

if { $failures > 0 } {
  puts "check_placed: FAIL ($failures)"
  exit 1
}
puts "check_placed: PASS"
exit 0
