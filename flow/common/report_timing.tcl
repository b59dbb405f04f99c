# Stage timing summary

# Append setup and hold slack of every corner, and the worst paths, to the
# run's timing summary.
set report_file [file join $::env(REPORTS_DIR) timing_summary.rpt]

estimate_parasitics -placement

set channel [open $report_file a]
puts $channel "== [clock format [clock seconds] -format %T], [llength [[ord::get_db_block] getInsts]] instances"
foreach name [sta::get_scenes] {
  puts $channel [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %8.1f ps" $name \
    [sta::worst_slack -scene $name -max] [sta::total_negative_slack -scene $name -max] \
    [sta::worst_slack -scene $name -min] [sta::total_negative_slack -scene $name -min]]
}
close $channel

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -scenes slow >> $report_file
report_checks -path_delay min -group_path_count 3 -digits 1 -scenes fast >> $report_file
puts "timing summary appended to $report_file"
