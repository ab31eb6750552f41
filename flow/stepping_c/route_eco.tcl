# STEPPING C: the repair on the routes' extraction, as flow/route_eco.tcl does it for stepping A,
# with one step added ahead of it: the clock leaves and the SRAMs' own clock buffers are sized on
# the extraction to hold the register spread and the macro advance (CLOCK BALANCE ON THE ROUTES).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS OF THE ROUTES
# Written by flow/route_extract.tcl in a session of its own, because the extractor reorders the
# wires of the database and the detailed router then misreads some of them (DRT-1010). Nets that
# the repair changes fall back to placement estimates.
estimate_parasitics -placement
foreach corner { slow fast } {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before_$corner.spef
}

proc report_corners { title } {
  foreach corner { slow fast } {
    set scene [sta::find_scene $corner]
    utl::report [format "%s, %s: setup WNS %.3f ns, TNS %.2f ns; hold WNS %.3f ns, TNS %.2f ns" \
      $title $corner \
      [expr { [sta::worst_slack_scene $scene max] * 1e9 }] \
      [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e9 }] \
      [expr { [sta::worst_slack_scene $scene min] * 1e9 }] \
      [expr { [sta::total_negative_slack_scene_cmd $scene min] * 1e9 }]]
  }
}

report_corners "before the ECO"

# REPAIR
# Each cell's place and master are kept, so that the nets of every moved, resized or new cell
# can be routed again.
remove_fillers
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# CLOCK BALANCE ON THE ROUTES
# Smaller leaves and the SRAMs' own buffers are judged on placement estimates, and the routes
# can leave a leaf late or a macro early. Here, on the extraction at the slow corner, leaves and
# SRAM buffers are sized within sg13g2_buf_2, buf_4, buf_8 and buf_16:
# - a leaf whose latest register is within 0.04 ns of the latest of all is made one size larger,
#   which lowers the insertion delay;
# - an SRAM whose clock pin leads the latest register of its slice by more than 0.15 ns has its
#   own clock buffers made one size smaller.
# Making the early leaves smaller as well was tried on trial 2's routes: with a spread of 0.77 ns
# it took 773 of 820 leaves down a size and narrowed the spread by 0.02 ns only.
# Every step is timed again on the extraction: the estimate is made again and the routes'
# parasitics read over it, since the resizer re-estimates the nets of a changed cell.
set ::ladder {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc retime {} {
  estimate_parasitics -placement
  foreach corner { slow fast } {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before_$corner.spef
  }
}
proc resize { name step } {
  set inst [get_cells $name]
  set index [lsearch $::ladder [get_property $inst ref_name]]
  set next [expr { $index + $step }]
  if { $index < 0 || $next < 0 || $next >= [llength $::ladder] } {
    return 0
  }
  replace_cell $inst [lindex $::ladder $next]
  return 1
}
# Leaf buffers of clk: name -> {earliest latest} of their register clock pins.
proc leaves {} {
  set table [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if { [string match clock_sram* $name] || [get_property $inst ref_name] ni $::ladder } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [dict exists $table $name] } {
      lassign [dict get $table $name] early late
      dict set table $name [list [expr { min($early, $arrival) }] [expr { max($late, $arrival) }]]
    } else {
      dict set table $name [list $arrival $arrival]
    }
  }
  return $table
}
proc latest_of { table } {
  set latest 0.0
  dict for {name range} $table {
    set latest [expr { max($latest, [lindex $range 1]) }]
  }
  return $latest
}
proc spread_of { table } {
  set early 1e9
  dict for {name range} $table {
    set early [expr { min($early, [lindex $range 0]) }]
  }
  return [expr { [latest_of $table] - $early }]
}
set table [leaves]
utl::report [format "Clock balance: before, latest register %.3f ns, spread %.3f ns over %d leaves." \
  [latest_of $table] [spread_of $table] [dict size $table]]
set latest [latest_of $table]
set larger 0
dict for {name range} $table {
  if { [lindex $range 1] > $latest - 0.04 } {
    incr larger [resize $name 1]
  }
}
retime
set table [leaves]
utl::report [format "Clock balance: %d latest leaves one size larger, latest %.3f ns, spread %.3f ns." \
  $larger [latest_of $table] [spread_of $table]]
set slowed 0
foreach macro [get_cells *.u_ram.u_macro] {
  set name [get_full_name $macro]
  set prefix [string range $name 0 [string first ".u_ram." $name]]
  set clock_pin [lindex [get_pins -of_objects $macro -filter "name =~ *_CLK && name !~ *BIST*"] 0]
  set arrival [get_property $clock_pin arrival_max_rise]
  set slice_latest 0.0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if { [string first $prefix [get_full_name $pin]] == 0 } {
      set slice_latest [expr { max($slice_latest, [get_property $pin arrival_max_rise]) }]
    }
  }
  if { $slice_latest - $arrival <= 0.15 } {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
  while { [string match clock_sram* [get_full_name $driver]] } {
    incr slowed [resize [get_full_name $driver] -1]
    set input [get_pins -of_objects $driver -filter "lib_pin_name == A"]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
  }
  utl::report [format "%s leads its slice by %.3f ns." $name [expr { $slice_latest - $arrival }]]
}
if { $slowed > 0 } {
  retime
}
utl::report "Clock balance: $slowed SRAM clock buffers one size smaller."

# LONG ROUTED NETS
# The resizer judges slew on its own placement estimate, not on the routes, and routed nets of
# 500 um or more from an sg13g2_buf_4 reached 1.4 ns at sign-off's slow corner. The buffer or
# inverter that drives a pin over the slew limit on the extracted routes is swapped for the
# strongest of its kind first. Buffering every net over 400 um instead put 4,536 buffers in, and
# the incremental global route of their 12,453 nets had not ended after 20 minutes.
set violators $::env(REPORTS_DIR)/5_4_eco_slew.rpt
report_check_types -max_slew -violators -scenes slow > $violators
set upsized {}
foreach line [split [exec cat $violators] "\n"] {
  if { ![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name] } {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if { $net == "" } {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set cell [get_property $inst ref_name]
    if { [regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $cell -> kind] } {
      replace_cell $inst sg13g2_${kind}_16
      lappend upsized [get_full_name $inst]
    }
  }
}
utl::report "[llength [lsort -unique $upsized]] drivers of routed nets over the slew limit upsized."

# The resizer refuses a netlist changed since the last estimate (EST-0104), so the estimate is
# made again and the routes' parasitics are read over it.
estimate_parasitics -placement
foreach corner { slow fast } {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before_$corner.spef
}

# Slew is trimmed with the placement's margin of 40%. The nets that this repair makes are judged
# on estimates, and in pass 4 one rebuffered net of 940 um came out at 1.003 ns with a margin of
# 25%. The margin also leaves the stepping-B ECO few pins over its 0.75 ns.
repair_design -slew_margin 40 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists before($name)] \
         && $before($name) == [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      lappend changed $net
    }
  }
}
set changed [lsort -unique $changed]
foreach net $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::report "[llength $changed] nets of moved, resized or new cells are routed again."
global_route -end_incremental

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed 1 -droute_end_iter 64 \
  -verbose 1]
detailed_route {*}$route_args
for { set round 0 } { $round < 3 && [repair_antennas] } { incr round } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_4_eco.odb
