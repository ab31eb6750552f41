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

# TIE SHARING
# Once placed, tie cells of one kind in the same 30 um square are merged, up to eight loads each
# (the kit's fanout limit). The loads are gate inputs side by side, so one tie cell serves them,
# and about 5,700 cells fewer are placed.
set block [ord::get_db_block]
set square [expr { 30 * [$block getDbUnitsPerMicron] }]
array set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_tie* $master] } {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    # The ties of the scan outputs stay until their chains replace them.
    if { [llength [$net getBTerms]] > 0 } {
      continue
    }
    lassign [$inst getLocation] x y
    lappend ties($master,[expr { $x / $square }],[expr { $y / $square }]) $inst
  }
}
set before [llength [$block getInsts]]
foreach key [array names ties] {
  set group $ties($key)
  for { set first 0 } { $first < [llength $group] } { incr first 8 } {
    set members [lrange $group $first [expr { $first + 7 }]]
    set keeper [lindex $members 0]
    set output [lindex [$keeper getITerms] 0]
    foreach iterm [$keeper getITerms] {
      if { [$iterm isOutputSignal] } {
        set output $iterm
      }
    }
    set shared [$output getNet]
    foreach tie [lrange $members 1 end] {
      foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if { ![$iterm isOutputSignal] || $net == "NULL" } {
          continue
        }
        foreach load [$net getITerms] {
          if { [$load getInst] != $tie } {
            $load connect $shared
          }
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        break
      }
    }
  }
}
utl::report "Tie cells merged: [expr { $before - [llength [$block getInsts]] }] removed."

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(RESULTS_DIR)/3_1_place_gp.odb
