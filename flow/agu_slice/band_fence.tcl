# agu_slice logic band fence

source [file join [file dirname [info script]] plan.tcl]

# Buffer the ports first, so that the port buffers join the fence too. The
# flow's own port buffering is off (DONT_BUFFER_PORTS).
buffer_ports

# Confine the standard cells to the logic band above the memory row. Without
# the fence, global placement pulls the read and write logic deep into the
# pin channels after the memory pins, where no rows are, and diverges while
# pushing it out again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [slice_core] core_xl core_yl core_xh core_yh

set region [odb::dbRegion_create $block logic_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_xl * $dbu)}] [expr {round([slice_band_bottom] * $dbu)}] \
  [expr {round($core_xh * $dbu)}] [expr {round($core_yh * $dbu)}]
set group [odb::dbGroup_create $region logic_band]

set members 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst isFixed] } {
    continue
  }
  $group addInst $inst
  incr members
}
puts "band fence: $members cells above y [format %.3f [slice_band_bottom]] um"
