source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_4_floorplan_scan.odb 1_synth.sdc

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, Metal5 straps east to west and TopMetal1 straps north to south, which are also the
# block's supply pins. TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Each Metal5 strap lies midway between two Metal1 rails. A strap over a rail blocks every via
# stack from that rail up to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 35.8 -pitch 75.6 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 13.6 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins run north to south on Metal4, and the periphery's VDD! pins only reach
# 39 to 47 um in from the pin edge. Metal5 straps every 25.2 um per net cross each macro, so that
# every pin meets several straps in either orientation.
define_pdn_grid -name sram -macro -voltage_domains CORE -halo {2 2 2 2} \
  -cells {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
          RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 10.6 -pitch 25.2 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $::env(RESULTS_DIR)/2_5_floorplan_pdn.odb
