source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_3_floorplan_pins.odb 1_synth.sdc

# SCAN FLOPS
# Every flop becomes its scan twin before the power grid is built, because scan_replace crashes on
# this kit afterwards. Scan inputs and enables stay open until the chains are stitched by
# placement.
scan_replace

set block [ord::get_db_block]
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    incr flops
  } elseif { [string match sg13g2_df* $master] } {
    utl::warn FLW 121 "[$inst getName] ($master) has no scan twin."
    incr plain
  }
}
utl::report "$flops scan flops, $plain flops left without scan."
if { $plain > 0 } {
  utl::error FLW 122 "Every flop must be scanned."
}

write_db $::env(RESULTS_DIR)/2_4_floorplan_scan.odb
