source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 2_floorplan.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# SETUP REPAIR
# Setup only. The scan enable reaches every flop, and its buffer tree from repair_design misses
# the period by about 1.2 ns until it is sized for timing. Hold at the SRAM inputs waits for the
# clock tree, which sets the real arrivals (DR-1).
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULTS_DIR)/3_6_place_repair_setup.odb
