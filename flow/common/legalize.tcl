# Legalization reach

# Repair puts buffers on the memory pin wires over a memory row, where no rows
# are, and the flow calls detailed_placement without arguments, which reaches
# only 100 rows. Every call without its own reach gets LEGALIZE_REACH (um,
# horizontal and vertical) here.
if { [info commands ::flow_detailed_placement] eq "" } {
  rename ::detailed_placement ::flow_detailed_placement
  proc ::detailed_placement {args} {
    if { [lsearch -exact $args -max_displacement] < 0 && [info exists ::env(LEGALIZE_REACH)] } {
      lappend args -max_displacement $::env(LEGALIZE_REACH)
    }
    return [::flow_detailed_placement {*}$args]
  }
}
