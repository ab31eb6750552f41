# STEPPING C: the tap pads set again on the global routes, as flow/grt_pads.tcl does it for stepping
# A, with sg13g2_buf_4 pads (flow/stepping_c/cts_repair.tcl) whose delay is measured on the routes
# instead of taken as a constant.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if { ![grt::have_routes] } {
  utl::error FLW 431 "5_1_grt.odb holds no global routes."
}
estimate_parasitics -global_routing

# TAP PADS ON THE ROUTES
# The pads ahead of the taps were set on placement estimates, at 0.1 ns each, and on the routes
# a tap's latest register came out up to 0.2 ns off. Here every tap gets the pad count that
# brings it to the latest tap without pads, at 0.12 ns a pad as measured on the routes. The count
# is rounded towards fewer pads, because a late tap delays the whole clock and an early one only
# widens the spread. Pads
# are made and removed in the database, because insert_buffer in this session stops with a
# floating-point exception in the legalizer (pointOffMacro), and the resizer then needs a
# session of its own (EST-0104).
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

# The pads of a tap, nearest the tap first.
proc pads_of { tap } {
  set pads {}
  set inst [[ord::get_db_block] findInst $tap]
  while { 1 } {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if { $driver == "NULL" || ![string match clk_pad* [[$driver getInst] getName]] } {
      return $pads
    }
    set inst [$driver getInst]
    lappend pads [$inst getName]
  }
}

set tap_pins [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set tap [tap_of [sta::sta_to_db_pin $pin] $taps]
  if { $tap == "" } {
    utl::error FLW 432 "[get_full_name $pin] hangs on no tap."
  }
  dict lappend tap_pins $tap $pin
}

proc report_taps { title tap_pins } {
  set latest [dict create]
  dict for {tap pins} $tap_pins {
    set late 0.0
    set early 1e9
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set late [expr { max($late, $arrival) }]
      set early [expr { min($early, $arrival) }]
    }
    dict set latest $tap $late
    utl::report [format "%s: tap %-22s %2d pads, registers %.3f to %.3f ns" $title $tap \
      [llength [pads_of $tap]] $early $late]
  }
  return $latest
}

set latest [report_taps "global route" $tap_pins]

# PAD DELAY ON THE ROUTES
# The mean delay of one pad stage, from the clock arrival at the A pin of each tap's first pad to
# that at the tap's own A pin, over every tap with pads. With none, 0.12 ns as for stepping A.
set stage_sum 0.0
set stage_count 0
foreach tap [dict keys $tap_pins] {
  set pads [pads_of $tap]
  if { [llength $pads] == 0 } {
    continue
  }
  set first [lindex $pads end]
  set span [expr { [get_property [get_pins $tap/A] arrival_max_rise] \
                   - [get_property [get_pins $first/A] arrival_max_rise] }]
  set stage_sum [expr { $stage_sum + $span }]
  incr stage_count [llength $pads]
}
set pad_delay [expr { $stage_count > 0 ? $stage_sum / $stage_count : 0.12 }]
utl::report [format "Pad stage on the routes: %.3f ns over %d pads." $pad_delay $stage_count]
set target 0.0
dict for {tap time} $latest {
  set target [expr { max($target, $time - $pad_delay * [llength [pads_of $tap]]) }]
}
set change [dict create]
dict for {tap time} $latest {
  set pads [llength [pads_of $tap]]
  set wanted [expr { max(0, int(floor(($target - $time) / $pad_delay + $pads + 0.3))) }]
  dict set change $tap [expr { $wanted - $pads }]
}

global_route -start_incremental
set pad_master [[ord::get_db] findMaster sg13g2_buf_4]
set pads_added 0
set pads_removed 0
dict for {tap count} $change {
  set tap_inst [$block findInst $tap]
  lassign [$tap_inst getLocation] x y
  set input [$tap_inst findITerm A]
  for { set index 0 } { $index < $count } { incr index } {
    set pad [odb::dbInst_create $block $pad_master "clk_pad_grt_${tap}_$index"]
    $pad setLocation $x [expr { $y + (20 * ($index + 1)) * $dbu }]
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clk_pad_grt_${tap}_${index}_net"]
    $net setSigType CLOCK
    [$pad findITerm A] connect [$input getNet]
    [$pad findITerm X] connect $net
    $input disconnect
    $input connect $net
    incr pads_added
  }
  for { set index 0 } { $index < -$count } { incr index } {
    set pad [$block findInst [lindex [pads_of $tap] 0]]
    set feed [[$pad findITerm A] getNet]
    set net [$input getNet]
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    incr pads_removed
  }
}
global_connect
detailed_placement
global_route -end_incremental
utl::report [format "Tap pads on the routes: %d added, %d removed, target %.3f ns." $pads_added \
  $pads_removed $target]
estimate_parasitics -global_routing
report_taps "pads set" $tap_pins
write_db $::env(RESULTS_DIR)/5_1_grt_pads.odb
