# Top clock tree completion

# the registers behind the copied clock gates back on them (gate_clone.tcl)
gate_clone_attach

source [file join [file dirname [info script]] clock_spread.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] .. common post_cts.tcl]
