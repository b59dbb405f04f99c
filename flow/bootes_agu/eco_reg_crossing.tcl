# Register crossing ECO on the routed top
#
# The gate-level form of eco/reg_crossing.patch, for the repair pass of
# flow/common/eco_repair.tcl (ECO_EDIT_TCL), which legalizes the new cells
# and routes the changed nets again. Nets are found from the crossing's
# registers, and each one is checked against the function it must carry.

set block [ord::get_db_block]
set db [ord::get_db]

proc crossing_say {text} {
  puts "eco_reg_crossing: $text"
}

# one register whose name matches, or stop
proc crossing_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] && [[$inst getMaster] isSequential] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "eco_reg_crossing: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    error "eco_reg_crossing: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_master {net} {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return ""
  }
  return [[[$driver getInst] getMaster] getName]
}

# the output net of an inverter that the net feeds, through hold buffers
proc inverted {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match INV* $master] } {
      return [pin_net $inst Y]
    }
    if { [string match HB* $master] || [string match BUF* $master] } {
      set through [inverted [pin_net $inst Y]]
      if { $through ne "" } {
        return $through
      }
    }
  }
  return ""
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# A new gate beside an anchor cell, placed for the legalizer. Its output
# net must not bear the cell's name, since a SPEF reader takes the net's
# nodes (name:number) for the cell's pins.
proc gate {name master_name anchor pins} {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "eco_reg_crossing: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  dict for {pin net} $pins {
    connect $inst $pin $net
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] eq "OUTPUT" } {
      [$inst findITerm [$mterm getName]] connect $output
    }
  }
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
  return $output
}

# whether a net is scan_mode inverted: an inverter's output, through
# buffers on both sides, from the port
proc scan_mode_inverted {net} {
  set driver [$net getFirstOutput]
  while { $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set driver [[pin_net [$driver getInst] A] getFirstOutput]
  }
  if { $driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]] } {
    return 0
  }
  set net [pin_net [$driver getInst] A]
  while { [$net getBTerms] eq "" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [pin_net [$driver getInst] A]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "scan_mode"}]
}

# the AND2 of a reset synchronizer's inverted output and inverted scan mode:
# its domain's reset, asserted
proc reset_asserted {stage2} {
  set stage2_n [pin_net $stage2 QN]
  foreach iterm [$stage2_n getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || ![string match AND2* [[$inst getMaster] getName]] } {
      continue
    }
    set other [expr {[pin_net $inst A] eq $stage2_n ? [pin_net $inst B] : [pin_net $inst A]}]
    if { [scan_mode_inverted $other] } {
      return [pin_net $inst Y]
    }
  }
  error "eco_reg_crossing: no AND2 of [$stage2 getName] inverted and scan_mode inverted"
}

# Registers of the crossing
set req_q [crossing_inst "u_reg_crossing.req_q\$*"]
set epoch_q [crossing_inst "u_reg_crossing.epoch_q\$*"]
set epoch_ack_q [crossing_inst "u_reg_crossing.epoch_ack_q\$*"]
set old_ready_q [crossing_inst "u_reg_crossing.ready_q\$*"]
set ack_q [crossing_inst "u_reg_crossing.ack_q\$*"]
set ready_sync_q [crossing_inst "u_reg_crossing.u_ready_sync.q\$*"]
set ready_sync_meta [crossing_inst "u_reg_crossing.u_ready_sync.meta\$*"]
set req_sync_q [crossing_inst "u_reg_crossing.u_req_sync.q\$*"]
set epoch_sync_meta [crossing_inst "u_reg_crossing.u_epoch_sync.meta\$*"]
set epoch_sync_q [crossing_inst "u_reg_crossing.u_epoch_sync.q\$*"]
set epoch_ack_sync_meta [crossing_inst "u_reg_crossing.u_epoch_ack_sync.meta\$*"]
set epoch_ack_sync_q [crossing_inst "u_reg_crossing.u_epoch_ack_sync.q\$*"]
set fab_stage2 [crossing_inst "u_fab_rst_sync.stage2\$*"]
if { [[$old_ready_q getMaster] getName] ne "DFFASRHQNx1_ASAP7_75t_L" } {
  error "eco_reg_crossing: ready_q is [[$old_ready_q getMaster] getName], not the database this ECO was written for"
}

# Nets they give, with the polarity in the name
set core_ready_n [pin_net $ready_sync_q QN]
set core_ready [inverted $core_ready_n]
set req_n [pin_net $req_q QN]
set req_sync_n [pin_net $req_sync_q QN]
set req_sync [inverted $req_sync_n]
set open_req_sync_n [pin_net $epoch_sync_q QN]
set open_ack_n [pin_net $epoch_ack_q QN]
set open_ack_sync_n [pin_net $epoch_ack_sync_q QN]
set open_req_n [pin_net $epoch_q QN]
set open_req [inverted $open_req_n]
set ready_q_n [pin_net $old_ready_q QN]
set ready_q [inverted $ready_q_n]
set core_rst_n [pin_net $old_ready_q RESETN]
foreach name {core_ready req_sync open_req ready_q} {
  if { [set $name] eq "" } {
    error "eco_reg_crossing: no inverted copy of $name in the database"
  }
  crossing_say "$name: [[set $name] getName]"
}
if { [$open_req getName] ne "u_reg_crossing.epoch_q" || [$ready_q getName] ne "u_reg_crossing.ready_q" } {
  error "eco_reg_crossing: the registers' inverted outputs are not the nets that bear their names"
}

# Each domain's reset, asserted, as the synchronizer's own gate gives it.
# The fabric's feeds the grant; the core's gates the open flag, taken here
# and not from the core reset tree, whose root lies 120 um away.
set fab_in_reset [reset_asserted $fab_stage2]
set core_in_reset [reset_asserted [crossing_inst "u_core_rst_sync.stage2\$*"]]
crossing_say "fabric reset asserted: [$fab_in_reset getName], core reset asserted: [$core_in_reset getName]"
set old_ack_next [pin_net $epoch_ack_q D]

# Old next-state logic of the three registers whose function changes, swept
# once their D pins have been moved
set old_next [list [pin_net $epoch_q D] $old_ack_next [pin_net $old_ready_q D]]

# ready_q: a scan flop in place of the one with the asynchronous clear, on
# the chain between the open request and ack_q
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set ready_name [$old_ready_q getName]
set ready_location [$old_ready_q getLocation]
set ready_clock [pin_net $old_ready_q CLK]
set scan_enable [pin_net $epoch_q SE]
set tie [[pin_net $old_ready_q SETN] getFirstOutput]
foreach iterm [$old_ready_q getITerms] {
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
}
odb::dbInst_destroy $old_ready_q
if { $tie ne "NULL" } {
  set tie_inst [$tie getInst]
  set tie_net [$tie getNet]
  $tie disconnect
  odb::dbInst_destroy $tie_inst
  odb::dbNet_destroy $tie_net
}
set ready_flop [odb::dbInst_create $block $scan_flop $ready_name]
connect $ready_flop CLK $ready_clock
connect $ready_flop QN $ready_q_n
connect $ready_flop SE $scan_enable
connect $ready_flop SI $open_req_n
connect $ack_q SI $ready_q_n
$ready_flop setLocation {*}$ready_location
$ready_flop setPlacementStatus PLACED

# ready_q next state: set on the grant once the old request has gone
set ready_grant [gate eco_ready_grant NOR3x1_ASAP7_75t_R $ready_flop \
  [dict create A $open_req_n B $open_ack_sync_n C $req_sync]]
set ready_next [gate eco_ready_next OA21x2_ASAP7_75t_R $ready_flop \
  [dict create A1 $ready_q A2 $ready_grant B $core_rst_n]]
connect $ready_flop D $ready_next

# ready: ready_q closed at once by the core reset, for the synchronizer, the
# access strobe and the acknowledge
set ready_n [gate eco_ready OR2x2_ASAP7_75t_R $ready_flop [dict create A $ready_q_n B $core_in_reset]]
set ready [gate eco_ready_out NOR2x1_ASAP7_75t_R $ready_flop [dict create A $ready_q_n B $core_in_reset]]
# open request (the old epoch register): asked after a reset once the last
# grant has fallen, dropped once open
set open_req_next [gate eco_open_req_next OA211x2_ASAP7_75t_R $epoch_q \
  [dict create A1 $open_ack_sync_n A2 $open_req B $core_rst_n C $ready_q_n]]
connect $epoch_q D $open_req_next

# open grant (the old epoch acknowledge): raised while the core side shows
# closed and no request stands, held while asked, cleared by the fabric reset
set grant_blocked [gate eco_open_ack_blocked NAND2x1_ASAP7_75t_R $epoch_ack_q \
  [dict create A $core_ready_n B $req_n]]
set open_ack_next [gate eco_open_ack_next AOI211x1_ASAP7_75t_R $epoch_ack_q \
  [dict create A1 $open_ack_n A2 $grant_blocked B $fab_in_reset C $open_req_sync_n]]
connect $epoch_ack_q D $open_ack_next

# request: withdrawn whenever the core side shows closed
set old_req_next [pin_net $req_q D]
set req_next [gate eco_req_next AND2x2_ASAP7_75t_R $req_q [dict create A $old_req_next B $core_ready]]
connect $req_q D $req_next

# sweep the old next-state logic that nothing reads now
set swept 0
set pending $old_next
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [$net getBTerms] ne "" } {
    continue
  }
  set readers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr readers
    }
  }
  if { $readers > 0 } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if { [[$inst getMaster] isSequential] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if { $input eq "NULL" } {
      continue
    }
    $iterm disconnect
    if { ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND} } {
      lappend pending $input
    }
  }
  crossing_say "swept [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr swept
}

# loads of the old register's output move to ready
set moved 0
foreach iterm [$ready_q getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isOutputSignal] || [string match eco_* [$inst getName]] } {
    continue
  }
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  $iterm connect $ready
  incr moved
  crossing_say "[$inst getName]/$pin from ready_q to ready"
}
foreach iterm [$ready_q_n getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [$iterm isOutputSignal] || [string match HB* $master] || [string match INV* $master] ||
       [$inst getName] eq [$ack_q getName] || [string match eco_* [$inst getName]] } {
    continue
  }
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  $iterm connect $ready_n
  incr moved
  crossing_say "[$inst getName]/$pin from ready_q inverted to ready inverted"
}

crossing_say "ready_q a scan flop, $moved loads moved to ready, $swept old gates swept"
