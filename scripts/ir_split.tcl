# Static IR drop split between the levels

set supply_v 0.70
set budget_pct {agu_slice {VDD 1.0 VSS 1.0} bootes_agu {VDD 2.0 VSS 2.0 VDDPLL 2.0}}
set total_budget_pct 3.0
set macro_mw {fakeram_256x128 4.0 fakeram7_256x32 1.5 core_pll 3.0}
set failures 0
set figures {}

proc fail {message} {
  global failures
  incr failures
  puts "ir_split: FAIL $message"
  flush stdout
}

proc say {message} {
  puts "ir_split: $message"
  flush stdout
}

proc finish {} {
  global failures figures
  set figure [expr {[llength $figures] ? [join $figures {, }] : "no figure"}]
  if {$failures} {
    say "$figure, $failures failures FAIL"
    exit 1
  }
  say "$figure PASS"
  exit 0
}

proc setting {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return ""
}

# Read the database
set odb_file [setting IR_ODB]
set out_dir [setting IR_OUT]
if {$odb_file eq "" || ![file readable $odb_file]} {
  fail "IR_ODB names no readable database"
  finish
}
if {$out_dir eq ""} {
  set out_dir build/ir_split
}
file mkdir $out_dir
set_thread_count 4
say "reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  fail "cannot load $odb_file: $message"
  finish
}
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
if {![dict exists $budget_pct $level]} {
  fail "$odb_file holds $level, not agu_slice or bootes_agu"
  finish
}
say "level $level"

# Connect the supply pins of cells added after the grid
proc unconnected_supplies {block} {
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}
set before [unconnected_supplies $block]
global_connect
set after [unconnected_supplies $block]
say "$before supply pins joined to their nets by the stored global connections, $after left"
if {$after} {
  fail "$after supply pins on no net, so their cells would draw no current"
}

# Load typical Liberty of the standard cells. PSM adds an instance's Liberty
# power to the power given by set_pdnsim_inst_power, so the memories, the PLL
# and the slice get no Liberty and carry their figures below alone.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set matches [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_$date.lib*]
    if {[llength $matches] != 1} {
      fail "expected one $group ${vt}VT typical library, found [llength $matches]"
      finish
    }
    lappend libs [lindex $matches 0]
  }
}
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
    finish
  }
}
say "[llength $libs] Liberty files at TT, supply $supply_v V"
set sdc flow/sdc/${level}_func.sdc
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
  finish
}

# Set layer resistance. The platform sets none for M8 and M9, which PSM
# refuses (PSM-0021), so they get values in the platform's units that
# continue its M6 and M7 figures.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Read parasitics and activity
set spef [setting IR_SPEF]
if {$spef ne ""} {
  read_spef $spef
  say "parasitics from $spef"
} else {
  estimate_parasitics -placement
  say "parasitics estimated from placement"
}
set activity [setting IR_ACTIVITY]
if {$activity eq ""} {
  say "default activity on the inputs, propagated through the logic"
} else {
  set command [expr {[string match *.saif $activity] ? "read_saif" : "read_vcd"}]
  set scope [setting IR_SCOPE]
  if {$scope ne ""} {
    set command [list $command -scope $scope]
  }
  if {[catch {{*}$command $activity} message]} {
    fail "cannot read activity from $activity: $message"
    finish
  }
  say "activity from $activity"
}

# Take the logic power from the power analysis
utl::redirectStringBegin
report_power -digits 6
set power_report [utl::redirectStringEnd]
set logic_w ""
set macro_w ""
foreach line [split $power_report "\n"] {
  if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
    set logic_w $value
  }
  if {[regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
    set macro_w $value
  }
}
foreach value [list $logic_w $macro_w] {
  if {![string is double -strict $value] || [regexp -nocase {nan|inf} $value]} {
    fail "no finite total in the power report"
    puts $power_report
    finish
  }
}
if {$macro_w != 0.0} {
  fail "macros carry Liberty power ($macro_w W), which PSM would count twice"
}
set logic_mw [expr {1000.0 * $logic_w}]
say [format "%s logic power %.3f mW" $level $logic_mw]

# Load each slice at the top with its memories and logic
set slice_figures {}
if {$level eq "bootes_agu"} {
  set figures_file $out_dir/agu_slice.figures
  if {![file readable $figures_file]} {
    fail "no slice figures in $figures_file, so the slice runs first"
    finish
  }
  set channel [open $figures_file]
  set slice_figures [read $channel]
  close $channel
  if {[catch {dict get $slice_figures macro_mw} message] || [catch {dict get $slice_figures logic_mw} message]} {
    fail "cannot read $figures_file: $message"
    finish
  }
  dict set macro_mw agu_slice [expr {[dict get $slice_figures macro_mw] + [dict get $slice_figures logic_mw]}]
  say [format "agu_slice from %s: %.3f mW of memories and %.3f mW of logic" $figures_file \
    [dict get $slice_figures macro_mw] [dict get $slice_figures logic_mw]]
}

# Load the macros with the specification's figures
set level_macro_mw 0.0
set pll_mw 0.0
set macro_counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $macro_mw $master]} {
    fail "no power figure for macro [$inst getName] ($master)"
    continue
  }
  set power_mw [dict get $macro_mw $master]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_mw / 1000.0}]
  dict incr macro_counts $master
  if {$master eq "core_pll"} {
    set pll_mw [expr {$pll_mw + $power_mw}]
  } else {
    set level_macro_mw [expr {$level_macro_mw + $power_mw}]
  }
}
dict for {master count} $macro_counts {
  say [format "%d x %s at %.3f mW" $count $master [dict get $macro_mw $master]]
}

set nets {VDD VSS}
if {$level eq "bootes_agu"} {
  lappend nets VDDPLL
}
foreach net_name $nets {
  if {[$block findNet $net_name] eq "NULL"} {
    fail "no net $net_name"
    finish
  }
  if {$net_name ne "VSS"} {
    set_pdnsim_net_voltage -net $net_name -voltage $supply_v
  }
}

# Write one voltage source file of squares
proc write_sources {file squares voltage} {
  set channel [open $file w]
  foreach square $squares {
    lassign $square x y size
    puts $channel [format "%.4f,%.4f,%.4f,%.3f" $x $y $size $voltage]
  }
  close $channel
}

# Place the sources. The top is fed at its M9 bumps alone, because the grid
# generator also leaves pins on lower layers at the die edge, which PSM would
# otherwise take as ideal feeds. The slice is fed where the top's M6 to M7
# vias land on its M6 pins, once for each placed copy.
set runs {}
if {$level eq "bootes_agu"} {
  foreach net_name $nets {
    set squares {}
    set lower 0
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend squares [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {max([$box getDX], [$box getDY]) / double($dbu)}]]
        } else {
          incr lower
        }
      }
    }
    if {![llength $squares]} {
      fail "$net_name has no bump on M9"
      continue
    }
    set file $out_dir/$level.$net_name.vsrc
    write_sources $file $squares [expr {$net_name eq "VSS" ? 0.0 : $supply_v}]
    say "$net_name fed at [llength $squares] bumps on M9, $lower pin shapes on lower layers left out"
    lappend runs [list $net_name top $file]
  }
} else {
  set top_file [setting IR_TOP_ODB]
  if {$top_file eq "" || ![file readable $top_file]} {
    fail "IR_TOP_ODB names no readable database of the top, which places the slice's feeds"
    finish
  }
  say "reading the slice feeds from $top_file"
  set top_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $top_db $top_file} message]} {
    fail "cannot load $top_file: $message"
    finish
  }
  set top_block [[$top_db getChip] getBlock]
  set top_dbu [$top_block getDbUnitsPerMicron]

  # Collect the slice's own pin shapes of each net
  set pin_boxes {}
  foreach net_name $nets {
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          dict lappend pin_boxes $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Map each landing into the slice's own coordinates
  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] ne "agu_slice"} {
      continue
    }
    set copy [$inst getName]
    set orient [$inst getOrient]
    lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] x0 y0 x1 y1
    if {$orient ni {R0 MX MY R180}} {
      fail "$copy stands $orient, which the feed mapping does not handle"
      continue
    }
    foreach net_name $nets {
      set squares {}
      set missed 0
      foreach wire [[$top_block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia]} {
            continue
          }
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} {
            continue
          }
          set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
          if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
          }
          set local_x [expr {$orient in {MY R180} ? $x1 - $x : $x - $x0}]
          set local_y [expr {$orient in {MX R180} ? $y1 - $y : $y - $y0}]
          set local_x [expr {$local_x / $top_dbu * $dbu}]
          set local_y [expr {$local_y / $top_dbu * $dbu}]
          set landed 0
          foreach pin [dict get $pin_boxes $net_name] {
            lassign $pin px0 py0 px1 py1
            if {$local_x >= $px0 && $local_x <= $px1 && $local_y >= $py0 && $local_y <= $py1} {
              set landed 1
              break
            }
          }
          if {!$landed} {
            incr missed
            continue
          }
          lappend squares [list [expr {$local_x / $dbu}] [expr {$local_y / $dbu}] \
            [expr {max([$box getDX], [$box getDY]) / double($top_dbu)}]]
        }
      }
      if {$missed} {
        fail "$copy $net_name: $missed vias of the top miss the slice's M6 pins"
      }
      if {![llength $squares]} {
        fail "$copy $net_name: the top lands no via on the slice's M6 pins"
        continue
      }
      set file $out_dir/$level.$copy.$net_name.vsrc
      write_sources $file $squares [expr {$net_name eq "VSS" ? 0.0 : $supply_v}]
      say "$copy ($orient) $net_name fed at [llength $squares] vias from the top's M7 straps"
      lappend runs [list $net_name $copy $file]
    }
  }
  odb::dbDatabase_destroy $top_db
}
if {![llength $runs]} {
  fail "no net has sources"
  finish
}

# Analyse each net once for each set of sources
set drops {}
set loaded {}
foreach run $runs {
  lassign $run net_name feed source_file
  say "analysing $net_name fed by $feed"
  set start [clock seconds]
  set voltage_file $out_dir/$level.$feed.$net_name.voltage.csv
  utl::teeStringBegin
  set status [catch {analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file} message]
  set report [utl::teeStringEnd]
  if {$status} {
    fail "analyze_power_grid -net $net_name ($feed): $message"
    continue
  }
  if {![regexp {Worstcase IR drop:\s*(\S+)\s*V} $report -> drop_v] || ![string is double -strict $drop_v]} {
    fail "no worst drop in the report of $net_name ($feed)"
    continue
  }
  if {![regexp {Total power\s*:\s*(\S+)\s*W} $report -> loaded_w] || ![string is double -strict $loaded_w]} {
    fail "no total power in the report of $net_name ($feed)"
    continue
  }
  set drop_mv [expr {1000.0 * $drop_v}]
  set drop_pct [expr {100.0 * $drop_v / $supply_v}]

  # Find the worst instance pin
  set worst ""
  set channel [open $voltage_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {$net_name eq "VSS" ? $voltage : $supply_v - $voltage}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $inst $x $y]
    }
  }
  close $channel
  if {$worst eq ""} {
    fail "no instance voltages for $net_name ($feed)"
    continue
  }
  say [format "%s %s fed by %s: %.3f mW drawn, worst drop %.2f mV (%.3f%% of %.2f V), worst pin on %s at (%s, %s) %.2f mV, %d s" \
    $level $net_name $feed [expr {1000.0 * $loaded_w}] $drop_mv $drop_pct $supply_v [lindex $worst 1] [lindex $worst 2] [lindex $worst 3] \
    [expr {1000.0 * [lindex $worst 0]}] [expr {[clock seconds] - $start}]]
  if {$net_name in {VDD VSS}} {
    dict set loaded $net_name $feed [expr {1000.0 * $loaded_w}]
  }
  if {![dict exists $drops $net_name] || $drop_mv > [lindex [dict get $drops $net_name] 0]} {
    dict set drops $net_name [list $drop_mv $drop_pct $feed]
  }
}

# Check the power drawn against the loads. The PLL returns its current
# through the core's VSS, so VSS carries it as well.
dict for {net_name feeds} $loaded {
  set expected_mw [expr {$logic_mw + $level_macro_mw}]
  set loads "logic and macros"
  if {$net_name eq "VSS" && $pll_mw > 0.0} {
    set expected_mw [expr {$expected_mw + $pll_mw}]
    set loads "logic, macros and PLL"
  }
  dict for {feed drawn_mw} $feeds {
    set message [format "%s %s fed by %s draws %.3f mW of the %.3f mW of %s" $level $net_name $feed $drawn_mw $expected_mw $loads]
    if {abs($drawn_mw - $expected_mw) > 0.01 * $expected_mw} {
      fail $message
    } else {
      say "ok   $message"
    }
  }
}

# Add the ground rise at the PLL to its own supply drop
proc worst_at {file inst net_name} {
  set worst ""
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    if {$name eq $inst} {
      set drop [expr {$net_name eq "VSS" ? $voltage : $::supply_v - $voltage}]
      if {$worst eq "" || $drop > $worst} {
        set worst $drop
      }
    }
  }
  close $channel
  return $worst
}
if {$level eq "bootes_agu" && [dict exists $drops VDDPLL] && [dict exists $drops VSS]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "core_pll"} {
      set rise [worst_at $out_dir/$level.top.VSS.voltage.csv [$inst getName] VSS]
      set drop [worst_at $out_dir/$level.top.VDDPLL.voltage.csv [$inst getName] VDDPLL]
      if {$rise ne "" && $drop ne ""} {
        say [format "%s pins: VDDPLL %.2f mV down, VSS %.2f mV up, %.3f%% across the PLL (reported)" \
          [$inst getName] [expr {1000.0 * $drop}] [expr {1000.0 * $rise}] [expr {100.0 * ($drop + $rise) / $supply_v}]]
      }
    }
  }
}

# Write this level's figures for the top
set channel [open $out_dir/$level.figures w]
puts $channel "level $level"
puts $channel "supply_v $supply_v"
puts $channel [format "logic_mw %.4f" $logic_mw]
puts $channel [format "macro_mw %.4f" $level_macro_mw]
dict for {net_name net_figures} $drops {
  puts $channel [format "drop_%s_mv %.4f" $net_name [lindex $net_figures 0]]
  puts $channel [format "drop_%s_pct %.4f" $net_name [lindex $net_figures 1]]
}
close $channel
say "figures in $out_dir/$level.figures"

# Judge the level against its share
dict for {net_name limit} [dict get $budget_pct $level] {
  if {![dict exists $drops $net_name]} {
    fail "$level $net_name not analysed"
    continue
  }
  lassign [dict get $drops $net_name] drop_mv drop_pct feed
  set message [format "%s %s %.2f mV, %.3f%% (worst fed by %s) against its share of %.1f%%" $level $net_name $drop_mv $drop_pct $feed $limit]
  lappend figures [format "%s %s %.2f%%" $level $net_name $drop_pct]
  if {$drop_pct > $limit} {
    fail $message
  } else {
    say "ok   $message"
  }
}

# Add the levels on each supply
if {$level eq "bootes_agu"} {
  foreach net_name {VDD VSS} {
    if {![dict exists $slice_figures drop_${net_name}_pct] || ![dict exists $drops $net_name]} {
      fail "$net_name sum not formed, the slice or the top figure is missing"
      continue
    }
    set slice_pct [dict get $slice_figures drop_${net_name}_pct]
    set slice_mv [dict get $slice_figures drop_${net_name}_mv]
    lassign [dict get $drops $net_name] top_mv top_pct
    set total_pct [expr {$slice_pct + $top_pct}]
    set message [format "%s slice %.2f mV + top %.2f mV = %.2f mV, %.3f%% against %.1f%%" \
      $net_name $slice_mv $top_mv [expr {$slice_mv + $top_mv}] $total_pct $total_budget_pct]
    lappend figures [format "%s in all %.2f%%" $net_name $total_pct]
    if {$total_pct > $total_budget_pct} {
      fail $message
    } else {
      say "ok   $message"
    }
  }
}

finish
