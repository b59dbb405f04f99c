# Parasitics and figures of a routed database, for the repair on it
#
# Reads ECO_INPUT (a database in RESULTS_DIR), extracts its wires with the
# platform's rules into ECO_SPEF, reads the flow's SDC against the tree, and
# prints and writes (ECO_REPORT/ECO_LABEL.*) the worst setup and hold slack
# of each corner and the slew and capacitance misses. eco_repair.tcl reads
# the SPEF of the routed database; the figures are taken before and after it.

source $::env(SCRIPTS_DIR)/load.tcl
set input $::env(ECO_INPUT)
set spef $::env(ECO_SPEF)
set label $::env(ECO_LABEL)
set report_dir $::env(ECO_REPORT)
file mkdir $report_dir
load_design $input [file rootname $input].sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach name [sta::get_scenes] {
  read_spef -corner $name $spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
# a load set after the parasitics is timed wrongly until they are read again
foreach name [sta::get_scenes] {
  read_spef -corner $name $spef
}

# The fanout count is left out: OpenSTA's fanout check crashes on these
# databases (SIGSEGV in sta::CheckFanouts::check).
set summary [open $report_dir/$label.txt w]
foreach name [sta::get_scenes] {
  set line [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $label $name \
    [sta::worst_slack -scene $name -max] [sta::worst_slack -scene $name -min]]
  puts "eco: $line"
  puts $summary $line
}
set line "$label: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance misses"
puts "eco: $line"
puts $summary $line
close $summary
report_check_types -max_slew -max_capacitance -violators > $report_dir/$label.electrical.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/$label.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/$label.hold.rpt
