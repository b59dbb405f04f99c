# Scan flop swap

# Every DFFHQN flop is replaced by the SDFH flop of the same drive and
# threshold voltage, with the same name and nets. SE joins the scan enable
# port, and SI is left open until the chains are stitched after placement.
set scan_enable_port scan_en
if { [info exists ::env(SCAN_ENABLE_PORT)] } {
  set scan_enable_port $::env(SCAN_ENABLE_PORT)
}

set db [ord::get_db]
set block [ord::get_db_block]
set enable_term [$block findBTerm $scan_enable_port]
if { $enable_term == "NULL" } {
  error "scan swap: no port $scan_enable_port"
}
set enable_net [$enable_term getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_term connect $enable_net
}

# collect the flops first, since the loop below replaces instances
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt] } {
    lappend flops [list $inst "SDFHx${drive}_ASAP7_75t_$vt"]
  }
}

set swapped 0
foreach flop $flops {
  lassign $flop inst scan_name
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    error "scan swap: no master $scan_name"
  }

  # record the connections, then rebuild the flop under its own name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$iterm isSpecial] } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

puts "scan swap: $swapped flops to SDFH, scan enable $scan_enable_port"
