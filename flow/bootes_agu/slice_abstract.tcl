# Take the slices' final abstract into the top's routed database
#
# The top is routed against the slice abstract that it was placed with. A
# repair pass on the routed slice can change the extent of the abstract's
# obstructions while its pins stay where they were (top run 25: slice run
# Q's two passes moved the top of every obstruction from 145.823 to
# 145.931 um). The slice instances then take the final abstract, read
# into a library of its own, so that the database names the abstract that
# sign-off compares with. A pin that differs in name, layer or shape stops
# the step: the top would then need a new route. Whether the top's wires
# keep their spacing to the new obstructions is for sign-off's routing and
# drc checks.

proc abstract_fail { message } {
  puts "slice_abstract: $message FAIL"
  exit 1
}

set input $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set lef $::env(ECO_SLICE_LEF)
if { ![file readable $input] } {
  abstract_fail "no database $input"
}
if { ![file readable $lef] } {
  abstract_fail "no abstract $lef"
}
read_db $input
set db [ord::get_db]
set block [ord::get_db_block]

# the abstract under a library name of its own, which a database that
# took an abstract before already has
set lib_name agu_slice_final
for { set n 2 } { [$db findLib $lib_name] ne "NULL" } { incr n } {
  set lib_name agu_slice_final_$n
}
# (not beside the results: the GDS merge reads every LEF in the DEF's folder)
set lef_dir [expr {[info exists ::env(OBJECTS_DIR)] ? $::env(OBJECTS_DIR) : $::env(RESULTS_DIR)}]
set copy $lef_dir/$lib_name.lef
file copy -force $lef $copy
read_lef -library $copy
set lib [$db findLib $lib_name]
if { $lib eq "NULL" } {
  abstract_fail "the library $lib_name was not read from $copy"
}
set new [$lib findMaster agu_slice]
if { $new eq "NULL" } {
  abstract_fail "$lef has no macro agu_slice"
}

# shapes of a master, pins and obstructions apart, in a comparable form
proc box_list { boxes } {
  set shapes {}
  foreach box $boxes {
    if { [$box isVia] } {
      lappend shapes "via [[$box getTechVia] getName] [$box xMin] [$box yMin]"
    } else {
      lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  return [lsort $shapes]
}
proc pin_shapes { master } {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    dict set pins [$mterm getName] [list [$mterm getIoType] [box_list $boxes]]
  }
  return $pins
}

set insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "agu_slice" && $master ne $new } {
    lappend insts $inst
  }
}
if { [llength $insts] != 4 } {
  abstract_fail "[llength $insts] slice instances in $input, not 4"
}
set old [[lindex $insts 0] getMaster]
if { [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] } {
  abstract_fail "the abstract's size differs"
}
set old_pins [pin_shapes $old]
set new_pins [pin_shapes $new]
if { [lsort [dict keys $old_pins]] ne [lsort [dict keys $new_pins]] } {
  abstract_fail "the abstract's pin names differ"
}
set moved 0
dict for {name shapes} $old_pins {
  if { [dict get $new_pins $name] ne $shapes } {
    puts "slice_abstract: pin $name differs: $shapes against [dict get $new_pins $name]"
    incr moved
  }
}
if { $moved } {
  abstract_fail "$moved pins differ from the abstract that the top was routed with"
}
# Sign-off and the GDS merge look a master up by its name, so the database
# keeps one abstract of the slice: every other library that holds only an
# unused agu_slice goes.
proc drop_other_abstracts { block keep } {
  set used {}
  foreach inst [$block getInsts] {
    dict set used [[$inst getMaster] getName],[[[$inst getMaster] getLib] getName] 1
  }
  set dropped 0
  foreach lib [[ord::get_db] getLibs] {
    if { $lib eq [$keep getLib] } {
      continue
    }
    set masters [$lib getMasters]
    if { [llength $masters] != 1 || [[lindex $masters 0] getName] ne "agu_slice" } {
      continue
    }
    if { [dict exists $used agu_slice,[$lib getName]] } {
      abstract_fail "the library [$lib getName] still holds a slice in use"
    }
    puts "slice_abstract: library [$lib getName] with an unused abstract removed"
    odb::dbLib_destroy $lib
    incr dropped
  }
  return $dropped
}

set old_obs [box_list [$old getObstructions]]
set new_obs [box_list [$new getObstructions]]
if { $old_obs eq $new_obs } {
  # the abstract read here goes again; an earlier one left beside it too
  odb::dbLib_destroy $lib
  if { [drop_other_abstracts $block $old] == 0 } {
    puts "slice_abstract: the pins and obstructions are unchanged, database left as it is"
    puts "slice_abstract: unchanged"
    exit 0
  }
} else {
  foreach shape $old_obs {
    if { $shape ni $new_obs } {
      puts "slice_abstract: obstruction before: $shape"
    }
  }
  foreach shape $new_obs {
    if { $shape ni $old_obs } {
      puts "slice_abstract: obstruction now: $shape"
    }
  }
  # the flow marks the clock pin's use (CLOCK), which the abstract leaves
  # as SIGNAL
  foreach mterm [$old getMTerms] {
    set twin [$new findMTerm [$mterm getName]]
    if { [$twin getSigType] ne [$mterm getSigType] } {
      puts "slice_abstract: pin [$mterm getName] takes the use [$mterm getSigType] for [$twin getSigType]"
      $twin setSigType [$mterm getSigType]
    }
  }
  foreach inst $insts {
    if { ![$inst swapMaster $new] } {
      abstract_fail "[$inst getName] did not take the final abstract"
    }
  }
  puts "slice_abstract: [llength $insts] slice instances take the abstract of $lef"
  drop_other_abstracts $block $new
}
if { [[ord::get_db] findMaster agu_slice] ne [[lindex $insts 0] getMaster] } {
  abstract_fail "the slice's name finds another abstract than the one the slices use"
}
source $::env(SCRIPTS_DIR)/util.tcl
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "slice_abstract: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
