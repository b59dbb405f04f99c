# Scan chain stitching

# Chain i runs from port scan_in[i] to port scan_out[i]. The placed scan
# flops are cut by height into as many strips of equal count as there are
# chains, and each strip is walked in bands about ten rows tall, alternately
# westward and eastward, with an even band count so the chain starts and ends
# on the east side, next to the pins. SDFH has only an inverted output, so
# every stage inverts the shifted data.
set scan_flop_pattern {SDFH*}
set band_height 2.7

set block [ord::get_db_block]

proc stitch_connect {iterm net} {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# net on a flop's output, created if the output is unused
proc stitch_output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# chains follow the scan_in bus
set chains 0
while { [$block findBTerm "scan_in\[$chains\]"] != "NULL" } {
  incr chains
}
if { $chains == 0 } {
  error "scan stitch: no scan_in ports"
}

# placed scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if { [string match $scan_flop_pattern [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set per_chain [expr {int(ceil(double($total) / $chains))}]
set band_dbu [expr {$band_height * [$block getDbUnitsPerMicron]}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  if { ![llength $strip] } {
    error "scan stitch: chain $chain is empty"
  }

  # order the strip in serpentine bands
  set y_low [lindex $strip 0 2]
  set y_high [lindex $strip end 2]
  set bands [expr {max(2, 2 * int(round(($y_high - $y_low) / (2.0 * $band_dbu))))}]
  set keyed {}
  foreach flop $strip {
    lassign $flop inst x y
    set band [expr {min($bands - 1, int(double($y - $y_low) / ($y_high - $y_low + 1) * $bands))}]
    set along [expr {$band % 2 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  # scan_in to the first flop
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_term getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $previous
  }

  foreach entry $keyed {
    set inst [lindex $entry 2]
    stitch_connect [$inst findITerm SI] $previous
    set previous [stitch_output_net $inst]
  }

  # last flop to scan_out, dropping the tie cell that held the port low
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_term getNet]
  if { $old_net != "NULL" } {
    $out_term disconnect
    set drivers [$old_net getITerms]
    if { [llength $drivers] == 1 && [string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]] } {
      odb::dbInst_destroy [[lindex $drivers 0] getInst]
      odb::dbNet_destroy $old_net
    }
  }
  $out_term connect $previous

  puts "scan stitch: chain $chain with [llength $keyed] flops in $bands bands"
}
