source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
set_dont_use $::env(DONT_USE_CELLS)

# TIE CELLS
# Each tied pin gets its own tie cell next to it: the BIST and mask inputs of the SRAMs, and the
# reset pins of flops that have no reset in the RTL (every flop of the kit has one).
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}

# PORT BUFFERS
# The scan ports are joined to their chains after placement and get their buffers there.
set scan_nets [get_nets {scan_in[*] scan_out[*]}]
set_dont_touch $scan_nets
buffer_ports -buffer_cell sg13g2_buf_2
unset_dont_touch $scan_nets

# GLOBAL PLACEMENT
source $::env(FASTROUTE_TCL)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(RESULTS_DIR)/3_1_place_gp.odb
