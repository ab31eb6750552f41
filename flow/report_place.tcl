source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_place_summary.rpt w]

# SIZE
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    incr cells
    set cell_area [expr { $cell_area + $area }]
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
puts $report [format "cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

# SLACK BY CORNER (func mode, ideal clocks)
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s: setup WNS %.3f ns, TNS %.1f ns; hold WNS %.3f ns, TNS %.1f ns" $corner \
    [expr { [sta::worst_slack_scene $scene max] * 1e9 }] \
    [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e9 }] \
    [expr { [sta::worst_slack_scene $scene min] * 1e9 }] \
    [expr { [sta::total_negative_slack_scene_cmd $scene min] * 1e9 }]]
}

# MACRO INPUT HOLD (DR-1)
set macros [get_cells *.u_ram.u_macro]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
foreach corner {slow fast} {
  utl::redirectStringBegin
  report_checks -scenes $corner -path_delay min -to $macro_inputs -group_path_count 100000 \
    -endpoint_path_count 1 -format end
  set failing [regexp -all {VIOLATED} [utl::redirectStringEnd]]
  puts $report "$corner: $failing of [llength $macro_inputs] macro inputs miss hold before the tree"
}
close $report

set path_report $::env(REPORTS_DIR)/3_place_paths.rpt

# WORST PATHS
report_checks -scenes slow -path_delay max -group_path_count 10 -format end > $path_report
report_checks -scenes slow -path_delay max -fields {fanout} >> $path_report

# SRAM READ PATHS AND MACRO INPUT HOLD
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -from $macros -group_path_count 10 -format end >> $path_report
}
report_checks -scenes slow -path_delay max -from $macros >> $path_report
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay min -to $macros -group_path_count 10 -format end >> $path_report
}
report_checks -scenes fast -path_delay min -to $macros >> $path_report

# CONGESTION
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt

utl::report [exec cat $::env(REPORTS_DIR)/3_place_summary.rpt]
