# Top clock tree completion

source [file join [file dirname [info script]] clock_spread.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] .. common post_cts.tcl]
