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

# Only the nets that the timing repair changes are routed again. On D's placement the repair
# reached -0.048 ns on the first route, and a full route after it read -2.417 ns at slow.
estimate_parasitics -global_routing
global_route -start_incremental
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

# ROUTES OF THE REPAIRED NETS
# The route keeps congestion at the corners of row 2 beside the spine's mouth (20 to 28 routing
# cells after a full route), which is left to the detailed router.
global_route -end_incremental {*}$::env(GRT_REPAIR_ARGS)

# ANTENNAS
# Antenna repair on a route with congestion left no routes (EST-0005 in the next estimate), so D
# leaves antennas to the detailed router's repair and only reports them here.
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
