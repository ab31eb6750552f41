source $::env(SCRIPTS_DIR)/load.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
load_design $input.odb $input.sdc
read_sdc constraints/stepping_b.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners { slow typ fast }

# PARASITICS OF THE ROUTES
# Written by eco/extract.tcl in a session of its own. Nets that the repair changes fall back to
# placement estimates.
proc read_routes { } {
  global corners input
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/${input}_$corner.spef
  }
}
read_routes

proc report_corners { title } {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    utl::report [format "%s, %s: setup WNS %.3f ns, TNS %.2f ns; hold WNS %.3f ns, TNS %.2f ns" \
      $title $corner \
      [expr { [sta::worst_slack_scene $scene max] * 1e9 }] \
      [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e9 }] \
      [expr { [sta::worst_slack_scene $scene min] * 1e9 }] \
      [expr { [sta::total_negative_slack_scene_cmd $scene min] * 1e9 }]]
  }
}

report_corners "before"

# FROZEN CLOCK TREE
# Clock nets are dont_touch, and no register can be resized. The cells on clock nets are not made
# dont_touch, because the resizer then stops with RSZ-3006 on any net that it would buffer before
# one of their data pins. The resizer leaves clock drivers alone, and a check after legalization
# stops the ECO if any cell on a clock net has moved or changed its master.
set clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" } {
    lappend clock_nets $net
  }
}
set clock_cells {}
set clock_sinks {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      lappend clock_cells [$iterm getInst]
    } else {
      lappend clock_sinks [$iterm getInst]
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
set clock_sinks [lsort -unique $clock_sinks]
foreach net $clock_nets {
  $net setDoNotTouch 1
}
foreach inst $clock_cells {
  set clock_cell([$inst getName]) 1
}
set registers {
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dlhq_1 sg13g2_dlhr_1
  sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_lgcp_1 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1
  sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_slgcp_1
}
foreach cell $registers {
  set_dont_use [get_lib_cells */$cell]
}
utl::report "[llength $clock_nets] clock nets, the [llength $clock_cells] cells that drive them and\
  [llength $clock_sinks] cells that they clock are kept."

# START STATE
remove_fillers
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  set status([$inst getName]) [$inst getPlacementStatus]
}
global_route -start_incremental

# CLOCK LEAVES OVER THE SLEW BOUND
# Set for stepping C alone (ECO_CLOCK_SLEW in eco/eco.mk, in ns at the typical corner).
# C's tree keeps the tree builder's long leaves, and on a layout where one of them runs far from
# its registers their clock pins can pass the specification's 150 ps at typical. Each register
# clock pin over the bound on the routes' extraction leaves its leaf, with the others of that leaf
# that are over it, for a new sg13g2_buf_8 at their centre on the leaf's parent net. The parent
# must have a free load (the kit's fanout limit is 8) and its driver must lie nearer to them than
# the leaf's own, so that their arrival comes from the same level of the tree; otherwise the ECO
# stops. The three nets are routed again.
set clock_rerouted {}
if { [info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) != "" } {
  set bound $::env(ECO_CLOCK_SLEW)
  set register_clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    if { ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      dict set register_clock_pins [get_full_name $pin] 1
    }
  }
  set_max_transition $bound [current_design]
  utl::redirectStringBegin
  report_check_types -max_slew -violators -scenes typ -max_count 1000000 -digits 3
  set text [utl::redirectStringEnd]
  set_max_transition 0.75 [current_design]
  set over [dict create]
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name] \
           && [dict exists $register_clock_pins $name] } {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      dict lappend over [[$iterm getNet] getName] $iterm
    }
  }
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set leaf_buffers 0
  dict for {leaf_name iterms} $over {
    set leaf [$block findNet $leaf_name]
    set leaf_driver [$leaf getFirstOutput]
    set leaf_input [[$leaf_driver getInst] findITerm A]
    if { $leaf_input == "NULL" || [$leaf_input getNet] == "NULL" } {
      utl::error FLW 524 "$leaf_name: clock pins over $bound ns on a net that no buffer drives."
    }
    set parent [$leaf_input getNet]
    set parent_loads 0
    foreach iterm [$parent getITerms] {
      if { [$iterm isInputSignal] } {
        incr parent_loads
      }
    }
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr { $x + $pin_x / double([llength $iterms]) }]
      set y [expr { $y + $pin_y / double([llength $iterms]) }]
    }
    lassign [$leaf_driver getAvgXY] found leaf_x leaf_y
    lassign [[$parent getFirstOutput] getAvgXY] found parent_x parent_y
    set leaf_distance [expr { (abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu) }]
    set parent_distance [expr { (abs($parent_x - $x) + abs($parent_y - $y)) / double($dbu) }]
    if { $parent_loads >= 8 || $parent_distance >= $leaf_distance } {
      utl::error FLW 523 [format "%s: %d clock pins over %.3f ns, and its parent %s has %d loads and a driver %.0f um off (the leaf's %.0f um)." \
        $leaf_name [llength $iterms] $bound [$parent getName] $parent_loads $parent_distance $leaf_distance]
    }
    set name "clock_leaf_eco_[incr leaf_buffers]"
    set inst [odb::dbInst_create $block $buffer_master $name]
    $inst setLocation [expr { round($x) }] [expr { round($y) }]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $leaf setDoNotTouch 0
    $parent setDoNotTouch 0
    [$inst findITerm A] connect $parent
    [$inst findITerm X] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    foreach changed_net [list $leaf $parent $net] {
      $changed_net setDoNotTouch 1
      lappend clock_rerouted $changed_net
    }
    utl::report [format "%s: %d clock pins over %.3f ns moved to %s on %s, %.0f um from its driver (the leaf's %.0f um)." \
      $leaf_name [llength $iterms] $bound $name [$parent getName] $parent_distance $leaf_distance]
  }
  utl::report "$leaf_buffers clock leaf buffers added for pins over $bound ns at typical."
}

# LONG ROUTED NETS
# The resizer judges slew on its placement estimate, not on the routes. The buffer or inverter
# that drives a pin over 0.75 ns on the extracted routes is swapped for the strongest of its kind
# first, as in stepping A's own ECO.
set violators $::env(REPORTS_DIR)/${output}_slew.rpt
report_check_types -max_slew -violators -scenes $corners -max_count 1000000 -digits 3 > $violators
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
    if { [info exists clock_cell([[sta::sta_to_db_inst $inst] getName])] } {
      continue
    }
    if { [regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $cell -> kind] } {
      replace_cell $inst sg13g2_${kind}_16
      lappend upsized [get_full_name $inst]
    }
  }
}
utl::report "[llength [lsort -unique $upsized]] drivers of routed nets over the slew limit upsized."

# REPAIR
# The resizer refuses a netlist changed since the last estimate (EST-0104), so the estimate is made
# again and the routes are read over it. After repair_design the routes are not read again, because
# they would give a split net the parasitics of the whole old net. A slew margin of 30% leaves room
# for routes that run longer than the estimate. The hold margin on top of the 60 ps uncertainty
# covers the difference between the estimate of new nets and their routes.
read_routes
source eco/split_nets.tcl
set split_candidates [split_candidates [expr { 0.9 * 0.75 }]]
utl::report "[dict size $split_candidates] routed nets with a load over 90% of the limit after upsizing."
repair_design -slew_margin 30 -cap_margin 10 -verbose

foreach inst [$block getInsts] {
  set repaired([$inst getName]) 1
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set hold_cells {}
foreach inst [$block getInsts] {
  if { ![info exists repaired([$inst getName])] } {
    lappend hold_cells $inst
  }
}

# Setup is repaired only where the ECO broke it, and no cell of stepping A is removed.
if { [sta::worst_slack_cmd max] < 0 } {
  repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -verbose
}
report_corners "after repair, on estimates for changed nets"

# Buffers on the routes of the nets listed after upsizing (eco/split_nets.tcl). They come after
# timing repair, whose estimate would give each half of a split net the old net's routes.
set split [split_nets $split_candidates]
utl::report "[llength $split] routed nets split by a buffer."

# PLACEMENT
# Unchanged cells are LOCKED, so that only new and resized cells move, and get their status back
# afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists before($name)] && [$inst getPlacementStatus] == "PLACED" \
         && [lindex $before($name) 2] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus $status([$inst getName])
}
check_placement -verbose

# CHANGES IN THIS ROUND
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists before($name)] \
         && $before($name) == [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] } {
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

# Every touched net must be a data net, but for the clock nets of the leaf step above, and every
# cell on a clock net must be where it was.
foreach net $changed {
  if { [$net getSigType] == "CLOCK" && [lsearch -exact $clock_rerouted $net] < 0 } {
    utl::error FLW 521 "clock net [$net getName] would be routed again."
  }
}
foreach inst [concat $clock_cells $clock_sinks] {
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if { $before([$inst getName]) != $now } {
    utl::error FLW 522 "[$inst getName] on a clock net was moved or resized."
  }
}

set changed [lsort -unique [concat $changed $clock_rerouted]]

# CHANGES SINCE STEPPING A
# Counted against A's final database, without fill, over every round so far. Hold cells are the
# resizer's hold* instances that A does not have.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(RESULTS_DIR)/6_0_start.odb
set start_block [[$start_db getChip] getBlock]
set start_cells 0
set added 0
set resized 0
set moved 0
set removed 0
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$start_block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    continue
  }
  incr start_cells
  set now [$block findInst [$inst getName]]
  if { $now == "NULL" } {
    incr removed
    continue
  }
  if { [[$inst getMaster] getName] != [[$now getMaster] getName] } {
    incr resized
  }
  if { [$inst getLocation] != [$now getLocation] || [$inst getOrient] != [$now getOrient] } {
    incr moved
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { ![$master isBlock] } {
    set cell_area [expr { $cell_area + $area }]
  }
  if { [$start_block findInst [$inst getName]] != "NULL" } {
    continue
  }
  incr added
  if { [string match hold* [$inst getName]] } {
    incr hold_count
    set hold_area [expr { $hold_area + $area }]
  }
}
odb::dbDatabase_destroy $start_db

set summary [open $::env(REPORTS_DIR)/${output}_eco.rpt w]
puts $summary "$output: [llength $hold_cells] hold cells in this round, [llength $changed] nets routed again"
puts $summary "against stepping A ($start_cells cells without fill): $added added, of them $hold_count hold cells;\
  $resized resized, $moved moved, $removed removed"
puts $summary [format "hold cells added: %.1f um2, %.2f%% of standard-cell area %.0f um2 (fill aside)" \
  $hold_area [expr { 100.0 * $hold_area / $cell_area }] $cell_area]
close $summary
utl::report [exec cat $::env(REPORTS_DIR)/${output}_eco.rpt]

# ROUTING
# A round that changed nothing writes the database as it came.
if { [llength $changed] > 0 } {
  foreach net $changed {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # Rerouted long nets can break antenna rules again, so repair and detailed routing repeat up to
  # three times.
  # ECO_ROUTE_ITERATIONS bounds the passes of each detailed route (64 unless set; stepping D's ECO
  # settings set it).
  set route_iterations 64
  if { [info exists ::env(ECO_ROUTE_ITERATIONS)] } {
    set route_iterations $::env(ECO_ROUTE_ITERATIONS)
  }
  set route_args [list -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -or_seed 1 \
    -droute_end_iter $route_iterations -verbose 1]
  detailed_route {*}$route_args
  for { set round 0 } { $round < 3 && [repair_antennas] } { incr round } {
    detailed_route {*}$route_args
  }
} else {
  global_route -end_incremental
}
check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/$output.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc
