# Top clock tree preparation: the common steps, then the clock gate copies
# by location (gate_clone.tcl)

source [file join [file dirname [info script]] .. common pre_cts.tcl]
source [file join [file dirname [info script]] gate_clone.tcl]
