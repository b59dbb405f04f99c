# Register crossing ECO: names of the new RTL
#
# After the route of flow/bootes_agu/eco_reg_crossing.tcl, the crossing's
# registers take the names that synthesis of the patched RTL gives them
# (ECO_SYNTH_NETLIST), and the nets named after them follow, so that the
# final netlist and the synthesized one name each register alike.

set block [ord::get_db_block]

proc names_say {text} {
  puts "eco_reg_crossing_names: $text"
}

# registers of the crossing in the synthesized netlist, by base name
set channel [open $::env(ECO_SYNTH_NETLIST)]
set text [read $channel]
close $channel
set synth_names [dict create]
foreach {match name} [regexp -all -inline {\\(u_reg_crossing\.[^\s$]+\$[^\s]+)\s} $text] {
  dict set synth_names [lindex [split $name \$] 0] $name
}
if { [dict size $synth_names] == 0 } {
  error "eco_reg_crossing_names: no crossing register in $::env(ECO_SYNTH_NETLIST)"
}

# the old epoch registers became the open request and its grant
set prefixes {
  u_reg_crossing.epoch_q u_reg_crossing.open_req_q
  u_reg_crossing.epoch_ack_q u_reg_crossing.open_ack_q
  u_reg_crossing.u_epoch_sync. u_reg_crossing.u_open_req_sync.
  u_reg_crossing.u_epoch_ack_sync. u_reg_crossing.u_open_ack_sync.
}
proc new_name {name prefixes} {
  foreach {old new} $prefixes {
    if { [string first $old $name] == 0 } {
      set rest [string range $name [string length $old] end]
      if { $rest eq "" || [string index $old end] eq "." || [string index $rest 0] in {$ [} } {
        return $new$rest
      }
    }
  }
  return $name
}

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match {u_reg_crossing.*$*} $name] } {
    continue
  }
  set base [new_name [lindex [split $name \$] 0] $prefixes]
  if { ![dict exists $synth_names $base] } {
    continue
  }
  set target [dict get $synth_names $base]
  if { $target ne $name } {
    $inst rename $target
    names_say "$name -> $target"
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set target [new_name $name $prefixes]
  if { $target ne $name } {
    $net rename $target
    names_say "net $name -> $target"
    incr renamed
  }
}
names_say "$renamed names changed"
