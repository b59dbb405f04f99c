# Scan enable repair

# The functional constraints hold scan_en low, and repair_design leaves a
# constant net alone, so the scan enable would reach every scan flop
# unbuffered. Free it for this step only: no mode times it, since sign-off
# holds it constant in both, but repair_design then builds its buffer tree
# for slew and capacitance.
set scan_enable_port scan_en
if { [info exists ::env(SCAN_ENABLE_PORT)] } {
  set scan_enable_port $::env(SCAN_ENABLE_PORT)
}
unset_case_analysis [get_ports $scan_enable_port]
puts "scan enable repair: $scan_enable_port freed for repair_design"
