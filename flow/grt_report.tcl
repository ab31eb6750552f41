source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

# The routes of ORFS's global route stage, with its repairs and antenna diodes, are in the
# database.
if { ![grt::have_routes] } {
  utl::error FLW 431 "5_1_grt.odb holds no global routes."
}
set_propagated_clock [all_clocks]

# SLACK BY CORNER
# Parasitics of the routes are written for the slow corner, where the tree is measured.
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
set report [open $::env(REPORTS_DIR)/5_1_grt_summary.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s: setup WNS %.3f ns, TNS %.2f ns; hold WNS %.3f ns, TNS %.2f ns" $corner \
    [expr { [sta::worst_slack_scene $scene max] * 1e9 }] \
    [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e9 }] \
    [expr { [sta::worst_slack_scene $scene min] * 1e9 }] \
    [expr { [sta::total_negative_slack_scene_cmd $scene min] * 1e9 }]]
}
close $report

set path_report $::env(REPORTS_DIR)/5_1_grt_paths.rpt
report_checks -scenes slow -path_delay max -group_path_count 10 -format end > $path_report
report_checks -scenes slow -path_delay max >> $path_report
report_checks -scenes fast -path_delay min -group_path_count 10 -format end >> $path_report
report_checks -scenes fast -path_delay min >> $path_report
report_checks -scenes slow -path_delay min -group_path_count 10 -format end >> $path_report

utl::report [exec cat $::env(REPORTS_DIR)/5_1_grt_summary.rpt]
