# Clock gate copies: drive strength and nearest copy, on the routed database
#
# Sourced by flow/common/eco_repair.tcl (ECO_EDIT_TCL) before its repair,
# so that the resized gates are legalized and their nets routed again with
# the repair's own changes.
#
# The copies of gate_clone.tcl drive their registers with no buffer. As
# ICGx2, top run 23's routed copies gave the registers up to 115.9 ps of
# clock slew at TT against sign-off's 60 ps, at 1,703 of 11,001 clock pins,
# and their own wires set it: with the routed parasitics at TT, ICGx5 left
# 75.6 ps, ICGx6p67DC 68.3 ps and ICGx8DC 65.9 ps at the worst copy and
# under 59.4 ps at every other (runs/top-route.rst). So each copy and its
# original become ECO_GATE_MASTER (ICGx8DC unless set), and each register
# goes to the nearest gate of its group, the original and its copies, which
# share enable, test enable and clock. On a database whose copies are
# already of that cell (gate_clone.tcl from top run 24 on), only the
# registers move, if any.

set block [ord::get_db_block]
set eco_gate_to [[ord::get_db] findMaster [expr {[info exists ::env(ECO_GATE_MASTER)] ? $::env(ECO_GATE_MASTER) : "ICGx8DC_ASAP7_75t_R"}]]
if { $eco_gate_to eq "NULL" } {
  error "eco_gate_drive: no cell [expr {[info exists ::env(ECO_GATE_MASTER)] ? $::env(ECO_GATE_MASTER) : "ICGx8DC_ASAP7_75t_R"}]"
}

# centre of an instance
proc eco_gate_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# the gates of each group, keyed by the original's name: a clock gate and
# its copies (NAME_locN)
set all [dict create]
foreach inst [$block getInsts] {
  if { ![string match "ICG*" [[$inst getMaster] getName]] } {
    continue
  }
  regsub {_loc[0-9]+$} [$inst getName] {} original
  dict lappend all $original $inst
}
set groups [dict filter $all script {original gates} { expr {[llength $gates] > 1} }]
if { [dict size $groups] == 0 } {
  error "eco_gate_drive: no clock gate with copies"
}

set swapped 0
set moved 0
dict for {original gates} $groups {
  # each register to its nearest gate of the group
  set places {}
  foreach gate $gates {
    lappend places [list $gate {*}[eco_gate_centre $gate] [[$gate findITerm GCLK] getNet]]
  }
  foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      lassign [eco_gate_centre [$iterm getInst]] x y
      set best ""
      set best_d inf
      foreach place $places {
        lassign $place other gx gy net
        set d [expr {abs($x - $gx) + abs($y - $gy)}]
        if { $d < $best_d } {
          set best $net
          set best_d $d
        }
      }
      if { $best ne [$iterm getNet] } {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  foreach gate $gates {
    $gate swapMaster $eco_gate_to
    incr swapped
  }
}
puts "eco_gate_drive: [dict size $groups] gate groups, $swapped gates to [$eco_gate_to getName], $moved registers to a nearer gate of their group"
