# Clock skew across both levels

set period_ps 937.5
set window_ps [expr {0.05 * $period_ps}]
set corners {slow fast}
set failures 0

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  global failures
  incr failures
  puts "clock_skew: FAIL $message"
  flush stdout
}

proc say {message} {
  puts "clock_skew: $message"
  flush stdout
}

# Each level and corner is timed in its own session, because a session holds
# the Liberty of one corner alone. The worker writes one line per clock sink.
if {[setting SKEW_WORKER ""] ne ""} {
  lassign $::env(SKEW_WORKER) level corner odb_file arrival_file
  set code [catch {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set tag [dict get {slow SS fast FF} $corner]
    set libs {}
    foreach vt {R L SL} {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        lappend libs [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib*]
      }
    }

    # The memories have a typical view only, which serves every corner.
    if {$level eq "agu_slice"} {
      lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib
    } else {
      lappend libs [file join [setting SKEW_SLICE_VIEWS build/agu_slice/views] agu_slice_$corner.lib]
      lappend libs views/core_pll/core_pll_[string tolower $tag].lib
    }
    foreach lib $libs {
      read_liberty $lib
    }
    read_db $odb_file
    set block [ord::get_db_block]
    if {[$block getName] ne $level} {
      error "$odb_file holds [$block getName], not $level"
    }
    # At the top a trunk buffer drives the slice's clock pin, not the
    # constraints' port driver, and set_drive 0 leaves that driving cell in
    # place (80 ps at SS in every slice register). The slice is therefore
    # timed with its constraints in their timing-view form, which sets no
    # driving cell, as its views are written.
    set sdc [file rootname $odb_file].sdc
    if {$level eq "agu_slice"} {
      set ::env(SLICE_TIMING_VIEW) 1
      set ::clock_tree_built 1
      set sdc [setting SKEW_SLICE_SDC flow/sdc/agu_slice_func.sdc]
    }
    read_sdc $sdc

    # Time the tree without on-chip variation
    unset_timing_derate
    set clock [get_clocks -quiet core_clk]
    if {$clock eq "" || ![get_property $clock is_propagated]} {
      error "core_clk is not propagated in $sdc, so the database has no clock tree"
    }

    # Read or estimate parasitics
    set spef [file rootname $odb_file].spef
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
    source flow/common/set_rc.tcl
    if {[file readable $spef]} {
      read_spef $spef
      set parasitics "parasitics from $spef"
    } else {
      estimate_parasitics -placement
      set parasitics "parasitics estimated from placement"
    }

    # Collect the register clock pins
    set hard_blocks {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        dict set hard_blocks [$inst getName] [[$inst getMaster] getName]
      }
    }
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {![dict exists $hard_blocks [file dirname $name]]} {
        dict set registers $name -
      }
    }

    # Mark registers that take a port or feed one
    proc mark {pins flag} {
      upvar registers registers
      foreach pin $pins {
        set name [get_full_name $pin]
        regsub {/D$} $name /CLK name
        if {[dict exists $registers $name]} {
          dict set registers $name [string trimleft "[dict get $registers $name]$flag" -]
        }
      }
    }
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {[string match scan_* $name] || $name in {clk ref_clk fab_clk core_clk_out VDD VSS VDDPLL}} {
        continue
      }
      switch [get_property $port direction] {
        input {lappend inputs $port}
        output {lappend outputs $port}
      }
    }
    mark [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] p
    mark [get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled] p

    # Mark top registers that talk to a slice
    set sinks {}
    dict for {inst master} $hard_blocks {
      if {$master eq "agu_slice"} {
        set slice_in {}
        set slice_out {}
        foreach pin [get_pins $inst/*] {
          set port [get_property $pin lib_pin_name]
          if {[string match scan_* $port] || $port in {clk VDD VSS}} {
            continue
          }
          switch [get_property $pin direction] {
            input {lappend slice_in $pin}
            output {lappend slice_out $pin}
          }
        }
        mark [get_fanout -from $slice_out -flat -endpoints_only -trace_arcs enabled] b
        mark [get_fanin -to $slice_in -flat -startpoints_only -trace_arcs enabled] b
        lappend sinks [list slice $inst/clk]
      } elseif {[string match fakeram* $master]} {
        lappend sinks [list memory $inst/clk]
      }
    }

    # Write the arrivals
    set channel [open $arrival_file w]
    puts $channel "# $parasitics"
    dict for {name flags} $registers {
      puts $channel [format "register %s %.2f %s" $flags [get_property [get_pins $name] arrival_max_rise] $name]
    }
    foreach sink $sinks {
      lassign $sink kind name
      puts $channel [format "%s - %.2f %s" $kind [get_property [get_pins $name] arrival_max_rise] $name]
    }
    if {$level eq "agu_slice"} {
      puts $channel [format "root - %.2f clk" [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]]
    }
    close $channel
    puts "worker: $level $corner [dict size $registers] registers, [llength $sinks] other sinks, $parasitics"
  } message]
  if {$code} {
    puts "worker: ERROR $message"
    exit 1
  }
  exit 0
}

# Sum up a list of arrivals
proc spread {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list $count $low $mean $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
}

proc describe {label values} {
  if {![llength $values]} {
    fail "$label: none found"
    return
  }
  lassign [spread $values] count low mean high skew
  say [format "%s: %d, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $label $count $low $high $mean $skew]
}

# Read the arrival file of one level and corner
proc load_arrivals {file} {
  set result [dict create register {} port {} boundary {} memory {} slice {} root {}]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
      dict set result note [string trimleft $line "# "]
      continue
    }
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]]} {
      close $channel
      error "unreadable line in $file: $line"
    }
    lassign $line kind flags arrival name
    if {$kind eq "register"} {
      dict lappend result register $arrival
      if {[string first p $flags] >= 0} {
        dict lappend result port $arrival
      }
      if {[string first b $flags] >= 0} {
        dict lappend result boundary $arrival
      }
    } else {
      dict lappend result $kind [list $name $arrival]
    }
  }
  close $channel
  return $result
}

# Find the databases
set slice_odb [setting SKEW_SLICE_ODB build/agu_slice/results/6_final.odb]
set top_odb [setting SKEW_TOP_ODB build/bootes_agu/results/6_final.odb]
set out_dir [setting SKEW_OUT build/clock_skew]
file mkdir $out_dir
set levels {}
foreach {level odb_file} [list agu_slice $slice_odb bootes_agu $top_odb] {
  if {[file readable $odb_file]} {
    lappend levels $level $odb_file
  } else {
    fail "$level: no readable database at $odb_file"
  }
}

# Time each level at each corner
set arrivals {}
foreach {level odb_file} $levels {
  foreach corner $corners {
    set file $out_dir/$level.$corner.arrivals
    set log $out_dir/$level.$corner.log
    file delete $file
    say "timing $level at $corner from $odb_file"
    set ::env(SKEW_WORKER) [list $level $corner $odb_file $file]
    set code [catch {exec openroad -no_init -no_splash -threads 4 -exit [info script] >& $log} message]
    unset ::env(SKEW_WORKER)
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {$code || ![regexp -line {^worker: (.*)$} $text -> summary] || [string match ERROR* $summary]} {
      set last [lindex [split [string trimright $text] "\n"] end]
      fail "$level $corner: the timing session failed, see $log ($last)"
      continue
    }
    say $summary
    if {[catch {dict set arrivals $level $corner [load_arrivals $file]} message]} {
      fail "$level $corner: $message"
    }
  }
}

# Report and judge each corner
set verdicts {}
foreach corner $corners {
  if {[dict exists $arrivals agu_slice $corner]} {
    set slice [dict get $arrivals agu_slice $corner]

    # Count the slice from its clock pin
    set root [lindex [dict get $slice root] 0 1]
    if {$root eq ""} {
      fail "$corner slice alone: no arrival at the clk port"
      set root 0.0
    }
    foreach kind {register port} {
      dict set slice $kind [lmap arrival [dict get $slice $kind] {expr {$arrival - $root}}]
    }
    dict set slice memory [lmap sink [dict get $slice memory] {list [lindex $sink 0] [expr {[lindex $sink 1] - $root}]}]
    describe "$corner slice alone, registers" [dict get $slice register]
    describe "$corner slice alone, port registers" [dict get $slice port]
    describe "$corner slice alone, memory clock pins" [lmap sink [dict get $slice memory] {lindex $sink 1}]
  }
  if {[dict exists $arrivals bootes_agu $corner]} {
    set top [dict get $arrivals bootes_agu $corner]
    describe "$corner top alone, registers" [dict get $top register]
    describe "$corner top alone, port registers" [dict get $top port]
    describe "$corner top alone, registers at the slices" [dict get $top boundary]
    foreach sink [dict get $top slice] {
      say [format "%s top alone, %s at %.1f ps" $corner [lindex $sink 0] [lindex $sink 1]]
    }
  }
  if {![dict exists $arrivals agu_slice $corner] || ![dict exists $arrivals bootes_agu $corner]} {
    fail "$corner both levels: not formed, a level is missing"
    continue
  }
  if {[llength [dict get $top slice]] != 4} {
    fail "$corner both levels: the top has [llength [dict get $top slice]] slice clock pins, not 4"
    continue
  }

  # Add each copy's pin arrival to the slice's own insertion delay
  set all [dict get $top register]
  set boundary [dict get $top boundary]
  foreach sink [dict get $top slice] {
    set pin_arrival [lindex $sink 1]
    foreach arrival [dict get $slice register] {
      lappend all [expr {$pin_arrival + $arrival}]
    }
    foreach arrival [dict get $slice port] {
      lappend boundary [expr {$pin_arrival + $arrival}]
    }
  }
  describe "$corner both levels, registers" $all
  if {![llength [dict get $top boundary]] || ![llength [dict get $slice port]]} {
    fail "$corner both levels: no registers found on one side of the slice boundary"
    continue
  }
  lassign [spread $boundary] count low mean high skew farthest
  set message [format "%s both levels, %d registers at the slice boundary (%d in the top, 4 x %d in the slices): mean %.1f ps, %.1f to %.1f ps, farthest %.1f ps from the mean, window %.1f ps" \
    $corner $count [llength [dict get $top boundary]] [llength [dict get $slice port]] $mean $low $high $farthest $window_ps]
  if {$farthest > $window_ps} {
    fail $message
  } else {
    say "ok   $message"
  }
  lappend verdicts [format "%.1f ps (%s)" $farthest $corner]
}

# Print the figure and the verdict
set figure [expr {[llength $verdicts] ? "boundary registers within [join $verdicts { and }] of their mean" : "no cross-level figure"}]
if {$failures} {
  say "$figure, window [format %.1f $window_ps] ps, $failures failures FAIL"
  exit 1
}
say "$figure, window [format %.1f $window_ps] ps PASS"
exit 0
