# Parasitic estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes clock wires at 51 ohm/um, but the tree is routed on M4 to
# M6, so estimate clock nets with M5's resistance and capacitance (19 ohm/um).
set clock_layer M5
if { [info exists ::env(CLOCK_WIRE_LAYER)] } {
  set clock_layer $::env(CLOCK_WIRE_LAYER)
}
set_wire_rc -clock -layer $clock_layer
