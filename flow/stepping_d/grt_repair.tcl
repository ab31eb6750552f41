source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_pads.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

# DELAY CELLS
# The resizer takes the kit's delay cells for buffers. Power recovery turned 232 long-wire
# repeaters into sg13g2_dlygate4sd3_1 (2.1 ns on one worst path), so they serve hold repair alone.
set delay_cells [get_lib_cells sg13g2_dlygate*]
set_dont_use $delay_cells

# REPAIR ON THE ROUTES
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# The incremental route after hold repair ended with congestion (GRT-0116) in pass 4, so every
# net is routed again once the hold buffers are placed. GRT_REPAIR_ROUNDS sets the rounds of
# rip-up for a denser floorplan.
estimate_parasitics -global_routing
repair_timing_helper -setup

# POWER RECOVERY
# Recovery downsizes cells down to the margin, but at a negative WNS it took 3,972 cells down
# toward the worst slack, and the routes then missed setup at 43 endpoints. It therefore runs only
# while setup is met with the margin on these parasitics.
if { [info exists ::env(POWER_RECOVERY)] } {
  set wns [worst_slack -max]
  if { $wns >= $::env(POWER_RECOVERY_MARGIN) } {
    repair_timing -recover_power $::env(POWER_RECOVERY) -setup_margin $::env(POWER_RECOVERY_MARGIN)
  } else {
    utl::warn FLW 441 [format "Power recovery skipped at a setup WNS of %.3f ns." $wns]
  }
}

unset_dont_use $delay_cells
repair_timing_helper -hold
detailed_placement
pin_access
set rounds 30
if { [info exists ::env(GRT_REPAIR_ROUNDS)] } {
  set rounds $::env(GRT_REPAIR_ROUNDS)
}
set congestion $::env(REPORTS_DIR)/5_1_grt_repair_congestion.rpt

# OVERFLOW
# The router writes the report only when congestion is left.
proc route_with_overflow_limit { rounds congestion } {
  file delete $congestion
  global_route -congestion_iterations $rounds -congestion_report_iter_step 5 \
    -congestion_report_file $congestion -verbose {*}$::env(GRT_REPAIR_ARGS)
  set overflow 0
  if { [file exists $congestion] } {
    set stream [open $congestion]
    set overflow [regexp -all -line {^violation type} [read $stream]]
    close $stream
  }
  if { $overflow > $::env(GRT_OVERFLOW_LIMIT) } {
    utl::error FLW 442 "$overflow congested routing cells after the repair's global route."
  }
  utl::report "$overflow congested routing cells after the repair's global route."
}

route_with_overflow_limit $rounds $congestion

# ANTENNAS
# Antenna repair on a route left with congestion dropped the routes, and the next estimate stopped
# with EST-0005. The route is then run again with the diodes in place, and the detailed router's
# antenna repair takes what the new route breaks.
repair_antennas -iterations 5
check_placement -verbose
if { ![grt::have_routes] } {
  utl::warn FLW 443 "No global routes after antenna repair, routing again."
  route_with_overflow_limit $rounds $congestion
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
