# STEPPING C: the repair on the routes' extraction, as flow/route_eco.tcl does it for stepping A,
# with one step added ahead of it: the clock leaves and the SRAMs' own clock buffers are sized on
# the extraction to hold the register spread and the macro advance (CLOCK BALANCE ON THE ROUTES).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
# can leave a tap early. Here, on the extraction at the slow corner, early taps get pads (below).
# Stages after an early SRAM's own clock buffer were tried as well: the setup repair below then
# stopped on the new nets to the macro's clock pins (GRT-0703), with or without legalizing and
# routing them first. An early SRAM is therefore delayed by a change of cell only (SRAM CLOCK
# DELAY, below), which makes no new net.
# Leaf sizing did not serve: on trial 2's routes, making every leaf more than 0.3 ns ahead of the
# latest register one size smaller took 773 of 820 leaves down a size and narrowed the spread by
# 0.02 ns only, and on trial 7's routes making the four latest leaves larger made the spread
# wider by 4 ps, because their parents then drove more.
# Every step is timed again on the extraction: the estimate is made again and the routes'
# parasitics read over it, since the resizer re-estimates the nets of a changed cell.
proc retime {} {
  estimate_parasitics -placement
  foreach corner { slow fast } {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before_$corner.spef
  }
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
    if { [string match clock_sram* $name] || ![string match sg13g2_buf_* [get_property $inst ref_name]] } {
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

# Pads ahead of the early taps, set on the extraction: a tap whose earliest register is more than
# the spread goal (0.37 ns) ahead of the latest register of all gets as many sg13g2_buf_4 pads as
# bring its earliest register up to the goal, but no more than keep its latest register 10 ps
# short of the latest of all. A pad stage is taken as measured on the tap pads already there.
set taps {}
foreach inst [$block getInsts] {
  if { [regexp {^clk_(front|fft|ext|buffer_[0-9]|always)_(north|middle|south)$} [$inst getName]] } {
    lappend taps [$inst getName]
  }
}
proc tap_of { iterm taps } {
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [$inst getName] in $taps } {
      return [$inst getName]
    }
    set iterm ""
    foreach candidate [$inst getITerms] {
      if { [$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK} } {
        set iterm $candidate
      }
    }
    if { $iterm == "" || [$iterm getNet] == "NULL" } {
      return ""
    }
  }
}
proc tap_ranges { taps } {
  set ranges [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if { [string match *u_macro* [get_full_name $pin]] } {
      continue
    }
    set tap [tap_of [sta::sta_to_db_pin $pin] $taps]
    if { $tap == "" } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [dict exists $ranges $tap] } {
      lassign [dict get $ranges $tap] early late
      dict set ranges $tap [list [expr { min($early, $arrival) }] [expr { max($late, $arrival) }]]
    } else {
      dict set ranges $tap [list $arrival $arrival]
    }
  }
  return $ranges
}
set stage_sum 0.0
set stage_count 0
foreach tap $taps {
  set input [[[$block findInst $tap] findITerm A] getNet]
  set count 0
  set first ""
  while { [$input getFirstOutput] != "NULL" \
            && [string match clk_pad* [[[$input getFirstOutput] getInst] getName]] } {
    set first [[$input getFirstOutput] getInst]
    set input [[$first findITerm A] getNet]
    incr count
  }
  if { $count > 0 } {
    set stage_sum [expr { $stage_sum + [get_property [get_pins $tap/A] arrival_max_rise] \
                          - [get_property [get_pins [$first getName]/A] arrival_max_rise] }]
    incr stage_count $count
  }
}
set pad_delay [expr { $stage_count > 0 ? $stage_sum / $stage_count : 0.157 }]
set ranges [tap_ranges $taps]
set latest 0.0
dict for {tap range} $ranges {
  set latest [expr { max($latest, [lindex $range 1]) }]
}
set pad_master [[ord::get_db] findMaster sg13g2_buf_4]
set pads_added 0
dict for {tap range} $ranges {
  lassign $range early late
  set wanted [expr { int(ceil(($latest - 0.37 - $early) / $pad_delay)) }]
  set room [expr { int(floor(($latest - 0.01 - $late) / $pad_delay)) }]
  set count [expr { min($wanted, $room) }]
  if { $count <= 0 } {
    continue
  }
  set tap_inst [$block findInst $tap]
  lassign [$tap_inst getLocation] x y
  set input [$tap_inst findITerm A]
  for { set index 0 } { $index < $count } { incr index } {
    set pad [odb::dbInst_create $block $pad_master "clk_pad_eco_${tap}_$index"]
    $pad setLocation $x [expr { $y - (20 * ($index + 1)) * $dbu }]
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clk_pad_eco_${tap}_${index}_net"]
    $net setSigType CLOCK
    [$pad findITerm A] connect [$input getNet]
    [$pad findITerm X] connect $net
    $input disconnect
    $input connect $net
    incr pads_added
  }
  utl::report [format "Tap %s: registers %.3f to %.3f ns, %d pads added." $tap $early $late $count]
}
global_connect
retime
set table [leaves]
utl::report [format "Clock balance: %d pads on the extraction (%.3f ns a stage), latest %.3f ns, spread %.3f ns." \
  $pads_added $pad_delay [latest_of $table] [spread_of $table]]

# SRAM CLOCK DELAY
# The tree stage hangs an SRAM on the leaf of its slice clocked closest to 0.1 ns before the
# slice's latest register, on placement estimates. On trial 6's routes two long leaves of
# u_bank_1_1's slice came 0.15 ns later than that estimate, and its macro led the slice by
# 0.334 ns against the macro advance of 0.2 ns. Making the macro's own buffers smaller moved it by
# 1 ps. Here, on the extraction at the slow corner, an SRAM that leads its slice by more than
# 0.15 ns and hangs on a chain of two own buffers gets the first of them, which drives only the
# second, changed to the delay cell that brings its lead closest to 0.1 ns. The second buffer
# still drives the macro's clock pins, so their slew stays that of an sg13g2_buf_4 (a delay cell
# driving the pins gave 0.20 ns of slew at slow on u_bank_1_1, over the clock-pin slew limit).
# A change of cell makes no new net, so the setup repair below finds a route on every net.
proc macro_leads {} {
  set latest [dict create]
  set macros [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if { [string match *.u_ram.u_macro/* $name] } {
      set macro [get_full_name [get_cells -of_objects $pin]]
      if { ![dict exists $macros $macro] || $arrival < [dict get $macros $macro] } {
        dict set macros $macro $arrival
      }
      continue
    }
    set slice [lindex [split $name .] 0]
    if { ![dict exists $latest $slice] || $arrival > [dict get $latest $slice] } {
      dict set latest $slice $arrival
    }
  }
  set leads [dict create]
  dict for {macro arrival} $macros {
    set slice [lindex [split $macro .] 0]
    if { [dict exists $latest $slice] } {
      dict set leads $macro [expr { [dict get $latest $slice] - $arrival }]
    }
  }
  return $leads
}
proc driver_of { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
    return "NULL"
  }
  return [[$net getFirstOutput] getInst]
}
set sram_delays 0
dict for {macro lead} [macro_leads] {
  if { $lead <= 0.15 } {
    continue
  }
  utl::report [format "%s leads its slice by %.3f ns." $macro $lead]
  set last [driver_of [[$block findInst $macro] findITerm A_CLK]]
  set first [expr { $last == "NULL" ? "NULL" : [driver_of [$last findITerm A]] }]
  if { $first == "NULL" || ![string match clock_sram* [$last getName]] \
         || ![string match clock_sram* [$first getName]] \
         || [llength [[[$first findITerm X] getNet] getITerms]] != 2 } {
    utl::report "  It has no chain of two own clock buffers, and is left as it is."
    continue
  }
  set name [$first getName]
  set original [[$first getMaster] getName]
  set best $original
  set best_lead $lead
  foreach cell { sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 } {
    replace_cell [get_cells $name] $cell
    retime
    set tried [dict get [macro_leads] $macro]
    utl::report [format "  %s as %s: lead %.3f ns." $name $cell $tried]
    if { abs($tried - 0.1) < abs($best_lead - 0.1) } {
      set best $cell
      set best_lead $tried
    }
  }
  replace_cell [get_cells $name] $best
  retime
  if { $best != $original } {
    incr sram_delays
  }
  utl::report [format "  %s made %s: lead %.3f ns." $name $best [dict get [macro_leads] $macro]]
}
utl::report "Clock balance: $sram_delays SRAM clock buffers made delay cells."

# The new pads are placed legally and routed globally here, so that the resizer below finds a
# global route on every net of the paths that it repairs.
detailed_placement
global_route -end_incremental
global_route -start_incremental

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
# ECO_ROUTE_ITERATIONS bounds the passes of each detailed route (64 unless set; stepping D's
# route settings set it).
set route_iterations 64
if { [info exists ::env(ECO_ROUTE_ITERATIONS)] } {
  set route_iterations $::env(ECO_ROUTE_ITERATIONS)
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed 1 \
  -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args
for { set round 0 } { $round < 3 && [repair_antennas] } { incr round } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_4_eco.odb
