# Placement timing repair

# Repair setup only. Hold waits for the clock tree: with an ideal clock it
# would buffer every memory input for the memories' 50 ps hold, in the pin
# channels, and legalizing those buffers costs more setup than it fixes.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose

# legalize the repair and check it
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
puts "placement repair: placement violations $violations"
estimate_parasitics -placement

source [file join [file dirname [info script]] report_timing.tcl]
