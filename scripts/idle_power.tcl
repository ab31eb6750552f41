# SETTINGS
foreach name {POWER_NETLIST POWER_SPEF POWER_SDC POWER_LIBERTY POWER_ACTIVITY POWER_SCOPE POWER_REPORT} {
  if { ![info exists ::env($name)] } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(POWER_NETLIST) $::env(POWER_SPEF) $::env(POWER_SDC) $::env(POWER_LIBERTY) \
                $::env(POWER_ACTIVITY)] {
  if { ![file readable $file] } {
    puts "FAIL: $file cannot be read"
    exit 1
  }
}

# DESIGN
foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design dmt_tx

# The SDC places port delays from the mean clock arrival, so the parasitics go in first.
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

# REPORT
set report $::env(POWER_REPORT)
set out [open $report w]
puts $out "activity $::env(POWER_ACTIVITY)"
close $out
report_activity_annotation >> $report
report_power -digits 6 >> $report

# STANDARD CELLS AND MACROS
# Every instance that is not an SRAM macro counts as a standard cell, clock tree and gates included.
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
set macro_total 0.0
set macro_count 0
set cell_count 0
foreach inst [get_cells *] {
  if { [string match RM_IHPSG13_* [get_property $inst ref_name]] } {
    set macro_total [expr { $macro_total + [lindex [sta::instance_power $inst $scene] 3] }]
    incr macro_count
  } else {
    incr cell_count
  }
}
set out [open $report a]
puts $out [format "design_total_w %.6e" [lindex $design 3]]
foreach {group index} {sequential 7 combinational 11 clock 15 macro 19 pad 23} {
  puts $out [format "group_%s_w %.6e" $group [lindex $design $index]]
}
puts $out [format "macro_instances %d" $macro_count]
puts $out [format "macro_total_w %.6e" $macro_total]
puts $out [format "standard_cell_instances %d" $cell_count]
puts $out [format "standard_cell_total_w %.6e" [expr { [lindex $design 3] - $macro_total }]]
close $out
puts "power report written to $report"
