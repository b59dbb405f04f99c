# agu_slice after global placement

# Drop the logic band fence: every cell is in the band now, and the buffers
# that repair adds later belong to no group.
set block [ord::get_db_block]
set region [$block findRegion logic_band]
if { $region != "NULL" } {
  odb::dbRegion_destroy $region
  puts "band fence removed"
}

# Drop the partial blockage beside the scale memories too, which the
# legalizer would read as a full one.
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
    puts "partial blockage removed"
  }
}

# A buffer between each scan port and its chain
set ::env(SCAN_PORT_BUFFER) BUFx4f_ASAP7_75t_R
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
