# bootes_agu after global placement

# Drop the partial blockage of spine_thin.tcl, which the legalizer would read
# as a full one.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
    puts "partial blockage removed"
  }
}

# The top's own flops form chains 12 to 15. Chains 0 to 11 run through the
# slices, whose scan ports the RTL connects.
set ::env(SCAN_CHAINS) {12 13 14 15}
set ::env(SCAN_TAIL_EXCLUDE) {*_sync.meta*}
# The fabric clock's flops end their chains (scan_stitch.tcl)
set ::env(SCAN_TAIL_ROOTS) {u_fab_clk_mux.*}
set ::env(SCAN_PORT_BUFFER) BUFx4f_ASAP7_75t_R
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
