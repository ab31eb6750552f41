source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures 0
proc fail { message } {
  global failures
  utl::warn FLW 201 $message
  incr failures
}

# CONSTRAINTS
# The committed SDC of the mode, as sign-off reads it, against the placed netlist. Every name must
# match, and every endpoint must be constrained.
set sdc $::env(CHECK_SDC)
utl::redirectStringBegin
read_sdc $sdc
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if { [regexp {STA-\d+} $line] } {
    fail "$sdc: $line"
  }
}

utl::redirectStringBegin
check_setup -verbose
set messages [string trim [utl::redirectStringEnd]]
if { $messages != "" } {
  fail "$sdc: check_setup reports:\n$messages"
}

estimate_parasitics -placement
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  utl::report [format "%s at %s: setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns" $sdc $corner \
    [expr { [sta::worst_slack_scene $scene max] * 1e9 }] \
    [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e9 }] \
    [expr { [sta::worst_slack_scene $scene min] * 1e9 }]]
}

foreach clock [all_clocks] {
  if { [llength [all_registers -clock $clock]] == 0 } {
    fail "$sdc: clock [get_name $clock] reaches no register."
  }
}

# MACROS
# Every macro is placed and fixed inside the core, on the manufacturing grid, in N or FS, and
# overlaps no other macro.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "Macro $name is [$inst getPlacementStatus], not fixed."
  }
  if { [$inst getOrient] ni {R0 MX} } {
    fail "Macro $name is in [$inst getOrient], not N or FS."
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "Macro $name lies outside the core."
  }
  lassign [$inst getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "Macro $name is off the manufacturing grid."
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "Macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap."
    }
  }
}

set violations [check_placement]
if { $violations != "" && $violations != 0 } {
  fail "check_placement reports $violations violations."
}

# SUPPLIES
# Every supply pin is on its net, and each net is one connected grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set expected [expr { $type == "POWER" ? "VDD" : "VSS" }]
    if { $net == "NULL" || [$net getName] != $expected } {
      fail "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected."
    }
  }
}
foreach net {VDD VSS} {
  if { ![check_power_grid -net $net] } {
    fail "The $net grid is not connected."
  }
}

if { $failures > 0 } {
  utl::error FLW 202 "$failures flow checks failed for $sdc."
}
utl::report "Flow checks passed for $sdc: names, endpoints, macros, placement and supplies."
