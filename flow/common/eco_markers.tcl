# Clear the last routing markers of the repair stage
#
# Detailed routing of slice run J left one marker for its last 40
# iterations, in the flow and again after the repair: an M3 spacing between
# the output of an inverter and the VSS via stack of the M5 strap above it.
# The router cannot move cells, so this step moves each movable cell with a
# pin on a marker's signal net within 1 um of the marker by 1 um away from
# it, legalizes only those cells, takes the wires off their nets and routes
# again. It reads and writes ECO_OUTPUT (default 6_1_fill.odb in
# RESULTS_DIR) and the markers in ECO_REPORT/drc.rpt, and fails when a
# marker is left.

source $::env(SCRIPTS_DIR)/load.tcl
set database [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$::env(RESULTS_DIR)/6_1_fill.odb"}]
set report_dir $::env(ECO_REPORT)
set markers_file $report_dir/drc.rpt

proc eco_say {text} {
  puts "eco markers: $text"
}

# Markers: nets and box of each
set markers {}
if { [file exists $markers_file] } {
  set channel [open $markers_file]
  set nets {}
  while { [gets $channel line] >= 0 } {
    if { [regexp {srcs:(.*)$} $line -> sources] } {
      set nets {}
      foreach source $sources {
        if { [string match "net:*" $source] } {
          lappend nets [string range $source 4 end]
        }
      }
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      lappend markers [list $nets $x0 $y0 $x1 $y1]
    }
  }
  close $channel
}
eco_say "[llength $markers] markers in $markers_file"
if { ![llength $markers] } {
  exit
}

load_design [file tail $database] [file rootname [file tail $database]].sdc
source [file join [file dirname [info script]] legalize.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells to move, each with the direction away from its marker
set moves [dict create]
foreach marker $markers {
  lassign $marker nets x0 y0 x1 y1
  set mx [expr {($x0 + $x1) / 2.0}]
  foreach name $nets {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
        continue
      }
      set box [$inst getBBox]
      set dx [expr {max([$box xMin] / double($dbu) - $x1, $x0 - [$box xMax] / double($dbu), 0)}]
      set dy [expr {max([$box yMin] / double($dbu) - $y1, $y0 - [$box yMax] / double($dbu), 0)}]
      if { $dx > 1.0 || $dy > 1.0 } {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      dict set moves [$inst getName] [expr {$centre < $mx ? -1 : 1}]
    }
  }
}
eco_say "[dict size $moves] cells to move: [dict keys $moves]"
if { ![dict size $moves] } {
  error "eco markers: no movable cell beside the markers"
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moves [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
dict for {name direction} $moves {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $direction * $dbu}] $y
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set rerouted 0
dict for {name direction} $moves {
  set inst [$block findInst $name]
  eco_say "$name now at [lmap v [$inst getLocation] {expr {$v / double($dbu)}}]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
eco_say "$rerouted nets routed again"
detailed_route -output_drc $report_dir/drc_markers.rpt -verbose 1 \
  {*}[expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? "-droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)" : ""}]
set violations [detailed_route_num_drvs]
eco_say "$violations routing violations left"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $database
if { $violations > 0 } {
  error "eco markers: $violations routing violations left"
}
