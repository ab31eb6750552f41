# STEPPING C: the clock tree's repair after the tree builder, as flow/cts_repair.tcl does it for
# stepping A, with changes for power. The leaves are sg13g2_buf_8 wherever that keeps their slew,
# the tap pads are sg13g2_buf_4 in place of sg13g2_buf_16, an SRAM whose slice has no leaf with
# room for its clock pins (leaves now hold up to eight registers) gets a clock buffer of its own,
# and the south hub, which drives nothing, is removed.
set block [ord::get_db_block]

# EMPTY HUB
# Every gate and tap nearer the south hub is reached at equal trunk length through the north hub,
# which the trunk script prefers, so the south hub drives nothing and only toggles.
# It goes, with the trunk buffers that then drive nothing either.
set removed 0
while { 1 } {
  set idle ""
  foreach inst [$block getInsts] {
    if { [string match clk_trunk_* [$inst getName]] \
           && [llength [[[$inst findITerm X] getNet] getITerms]] == 1 } {
      set idle $inst
      break
    }
  }
  if { $idle == "" } {
    break
  }
  set idle_net [[$idle findITerm X] getNet]
  odb::dbInst_destroy $idle
  odb::dbNet_destroy $idle_net
  incr removed
}
utl::report "$removed trunk buffers that drive nothing removed."
estimate_parasitics -placement

# CLOCK FANOUT
# The tree builder can leave the root of a small tree driving more than the kit's fanout limit
# of 8 (the reg_clk root drove 32 leaf buffers). Such loads are split by position into groups of
# eight, each behind a buffer of the driver's own cell, which keeps the branches balanced. It
# comes before the tap pads and the SRAM clock pins, because insert_buffer refuses a netlist
# that has changed since the last estimate of parasitics (EST-0104).
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [$iterm getName] $x $y]
    }
  }
  if { $driver == "NULL" || [llength $loads] <= 8 } {
    continue
  }
  set cell [[[$driver getInst] getMaster] getName]
  set loads [lsort -real -index 1 $loads]
  for { set first 0 } { $first < [llength $loads] } { incr first 8 } {
    set group [lsort -real -index 2 [lrange $loads $first [expr { $first + 7 }]]]
    set pins {}
    foreach load $group {
      lappend pins [get_pins [lindex $load 0]]
    }
    insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name clock_fanout \
      -net_name clock_fanout_net
  }
  utl::report "[$net getName]: [llength $loads] loads split behind [expr { ([llength $loads] + 7) / 8 }] buffers."
}

# LONG LEAVES
# The tree builder does not always keep to the cluster diameter: a leaf of the always-on south
# tap ran 800 um to four registers on the signal layers, 162 ps of slew at the typical corner.
# The registers of a leaf that spans more than 300 um are grouped within 100 um, and every group
# but the one nearest the leaf buffer gets a copy of that buffer on the same parent net, so no
# register changes level. A parent without room under the fanout limit keeps its long leaf.
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] != "CLOCK" || $driver == "NULL" } {
    continue
  }
  set leaf [$driver getInst]
  set parent_pin [$leaf findITerm A]
  if { $parent_pin == "NULL" || [$parent_pin getNet] == "NULL" } {
    continue
  }
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [string match u_cg_* [$inst getName]] \
           || [[$iterm getMTerm] getName] != "CLK" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  if { [llength $sinks] < 2 } {
    continue
  }
  set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  if { $span <= 300 } {
    continue
  }
  set groups {}
  foreach sink [lsort -real -index 1 $sinks] {
    lassign $sink iterm x y
    set placed 0
    for { set index 0 } { $index < [llength $groups] } { incr index } {
      lassign [lindex $groups $index] members low_x high_x low_y high_y
      set new_low_x [expr { min($low_x, $x) }]
      set new_high_x [expr { max($high_x, $x) }]
      set new_low_y [expr { min($low_y, $y) }]
      set new_high_y [expr { max($high_y, $y) }]
      if { ($new_high_x - $new_low_x + $new_high_y - $new_low_y) <= 100 * $dbu } {
        lset groups $index [list [concat $members [list $iterm]] $new_low_x $new_high_x $new_low_y $new_high_y]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list [list $iterm] $x $x $y $y]
    }
  }
  set parent [$parent_pin getNet]
  set parent_loads [expr { [llength [$parent getITerms]] - 1 }]
  if { $parent_loads + [llength $groups] - 1 > 8 } {
    utl::warn FLW 413 [format "%s spans %.0f um, and its parent has no room for %d more leaves." \
      [$net getName] $span [expr { [llength $groups] - 1 }]]
    continue
  }
  lassign [$leaf getLocation] leaf_x leaf_y
  set nearest ""
  foreach group $groups {
    lassign [centroid [lindex $group 0]] x y
    set distance [expr { abs($x - $leaf_x) + abs($y - $leaf_y) }]
    if { $nearest == "" || $distance < $nearest_distance } {
      set nearest $group
      set nearest_distance $distance
    }
  }
  set copies 0
  foreach group $groups {
    if { $group == $nearest } {
      continue
    }
    set members [lindex $group 0]
    lassign [centroid $members] x y
    set copy [odb::dbInst_create $block [$leaf getMaster] "clock_leaf_[$leaf getName]_$copies"]
    $copy setLocation [expr { round($x) }] [expr { round($y) }]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block "[$copy getName]_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm X] connect $copy_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr copies
  }
  incr split
  utl::report [format "%s: registers over %.0f um split over %d leaf buffers." [$net getName] $span \
    [llength $groups]]
}
utl::report "$split long leaves split."
global_connect

# LEAF LEVELS
# The tree builder hangs a few registers of a tap on the level above the leaves, so they are
# clocked one buffer early (0.1 ns at the slow corner). The registers of each such net get a
# buffer of the tap's leaf cell at their centroid, until every register of a tap sits the same
# number of buffers below it.
set ::tap_insts [lmap net $::tap_nets { string range $net 0 end-4 }]
proc tap_depth { iterm } {
  set depth 0
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" } {
      return [list "" $depth]
    }
    set inst [$driver getInst]
    if { [$inst getName] in $::tap_insts } {
      return [list [$inst getName] $depth]
    }
    incr depth
    set iterm ""
    foreach candidate [$inst getITerms] {
      if { [$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK} } {
        set iterm $candidate
      }
    }
    if { $iterm == "" || [$iterm getNet] == "NULL" } {
      return [list "" $depth]
    }
  }
}
for { set round 1 } { $round <= 3 } { incr round } {
  set deepest [dict create]
  set sinks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$master isSequential] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] != "CLK" || [$iterm getNet] == "NULL" } {
        continue
      }
      lassign [tap_depth $iterm] tap depth
      if { $tap == "" } {
        continue
      }
      lappend sinks [list $iterm $tap $depth]
      if { ![dict exists $deepest $tap] || [lindex [dict get $deepest $tap] 0] < $depth } {
        dict set deepest $tap [list $depth [[[[$iterm getNet] getFirstOutput] getInst] getMaster]]
      }
    }
  }
  set early [dict create]
  foreach sink $sinks {
    lassign $sink iterm tap depth
    if { $depth < [lindex [dict get $deepest $tap] 0] } {
      dict lappend early [[$iterm getNet] getName] $iterm
    }
  }
  if { [dict size $early] == 0 } {
    break
  }
  set count 0
  dict for {net iterms} $early {
    lassign [centroid $iterms] x y
    set tap [lindex [tap_depth [lindex $iterms 0]] 0]
    set cell [[lindex [dict get $deepest $tap] 1] getName]
    insert_buffer -buffer_cell $cell -load_pins [lmap iterm $iterms { get_pins [$iterm getName] }] \
      -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] -buffer_name clock_level \
      -net_name clock_level_net
    incr count [llength $iterms]
  }
  utl::report "Leaf levels, round $round: $count registers moved one buffer down on [dict size $early] nets."
}

# LEAF SIZES
# Every leaf, an sg13g2_buf_16 from the tree builder or a copy of one, becomes an sg13g2_buf_8, and
# goes back to sg13g2_buf_16 where its output slew at the slow corner on placement estimates then
# exceeds CLOCK_LEAF_SLEW (default 0.1 ns). A leaf of eight registers within 100 um drives about
# 45 fF, which the smaller cell drives with little more delay, so the taps keep the balance that
# the tree builder gave them. Levels and roots stay sg13g2_buf_16.
set leaf_slew [expr { [info exists ::env(CLOCK_LEAF_SLEW)] ? $::env(CLOCK_LEAF_SLEW) : 0.1 }]
set leaf_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] != "sg13g2_buf_16" } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getInst] getMaster] != "NULL" \
           && [[[$iterm getInst] getMaster] isSequential] } {
      lappend leaf_buffers [$inst getName]
      break
    }
  }
}
estimate_parasitics -placement
foreach name $leaf_buffers {
  replace_cell [get_cells $name] sg13g2_buf_8
}
estimate_parasitics -placement
set kept 0
foreach name $leaf_buffers {
  if { [get_property [get_pins $name/X] slew_max] > $leaf_slew } {
    replace_cell [get_cells $name] sg13g2_buf_16
    incr kept
  }
}
utl::report [format "Leaves: %d of %d made sg13g2_buf_8, %d kept at sg13g2_buf_16 (slew over %.2f ns)." \
  [expr { [llength $leaf_buffers] - $kept }] [llength $leaf_buffers] $kept $leaf_slew]

# CLOCK ROUTING LAYERS
# The range is kept in the database, so global and detailed routing keep the clock on the layers
# that the tree was sized for.
set_routing_layers -clock Metal4-Metal5

# TAP BALANCE
# Below the trunk the tree builder balances no tap against another. Every tap whose latest
# register is clocked more than 60 ps before the latest register of the deepest tap gets as many
# pads ahead of it as the gap holds (taken at 0.1 ns each with 20 um of wire between them),
# rounded down, because a pad too many delays the whole clock. A second and third round top up
# what the first misjudged. The target stays that of the tree as built, so the insertion delay
# stays that of the deepest tap.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set roots [lmap net $::tap_nets { string range $net 0 end-4 }]
proc branch_of { iterm roots } {
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [$inst getName] in $roots } {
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
set tap_pins [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set tap [branch_of [sta::sta_to_db_pin $pin] $roots]
  if { $tap == "" } {
    utl::error FLW 412 "[get_full_name $pin] hangs on no tap."
  }
  dict lappend tap_pins $tap $pin
}
proc latest_by_tap { tap_pins } {
  set latest [dict create]
  dict for {tap pins} $tap_pins {
    set time 0.0
    foreach pin $pins {
      set time [expr { max($time, [get_property $pin arrival_max_rise]) }]
    }
    dict set latest $tap $time
  }
  return $latest
}
# A pad drives 20 um of wire and one buffer input, which an sg13g2_buf_4 does at a quarter of the
# sg13g2_buf_16's internal power and input capacitance. On the global routes of trial 1 a
# sg13g2_buf_4 pad took 0.137 to 0.152 ns at the slow corner; taken at 0.1 ns, the first round
# here added a third too many, and global routing removed 36 of 97.
set pad_cell sg13g2_buf_4
set pad_delay 0.14
set latest [latest_by_tap $tap_pins]
set target [tcl::mathfunc::max {*}[dict values $latest]]
set pads 0
for { set round 1 } { $round <= 3 } { incr round } {
  set added 0
  dict for {tap time} $latest {
    set count [expr { int(floor(($target - $time) / $pad_delay + 0.4)) }]
    if { $count <= 0 } {
      continue
    }
    lassign [[$block findInst $tap] getLocation] x y
    for { set index 0 } { $index < $count } { incr index } {
      insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $tap/A] \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu + 20 * ($index + 1) }]] \
        -buffer_name clk_pad -net_name clk_pad_net
    }
    incr added $count
  }
  if { $added == 0 } {
    break
  }
  incr pads $added
  estimate_parasitics -placement
  set latest [latest_by_tap $tap_pins]
}
dict for {tap time} $latest {
  utl::report [format "Tap %-26s latest register %.3f ns, target %.3f ns" $tap $time $target]
}
utl::report "$pads pad buffers ahead of the taps."

# SRAM CLOCK PINS
# Each macro joins the leaf net of its slice, within 200 um of its clock pin, whose flops are
# clocked closest to 0.1 ns before the slice's latest flop; failing that, the nearest leaf net of
# its slice. Leaves now hold up to eight registers, the fanout limit, so a chosen leaf often has
# no room for the macro's clock pins. The macro then gets a buffer of its own, next to it, that
# drives the macro alone: on the leaf's parent net beside the leaf where the parent has room, which
# clocks it with the leaf's registers, else through two buffers in series from the parent's own
# input net, one level up, which keep it at the leaf's depth. In the first trial the parent was
# full for most macros, and the next leaf with room clocked u_tone_1 0.32 ns off its target, so
# the level above is taken before a leaf further off the target.
set siblings 0
foreach record $::sram_clock_pins {
  lassign $record name pins flops
  set macro [$block findInst $name]
  lassign [[$macro findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
  set nets {}
  foreach flop $flops {
    lappend nets [[[$block findInst $flop] findITerm CLK] getNet]
  }
  set nets [lsort -unique $nets]
  set latest 0.0
  foreach net $nets {
    set clock_pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    set arrival($net) [get_property [lindex $clock_pins 0] arrival_max_rise]
    foreach clock_pin $clock_pins {
      set latest [expr { max($latest, [get_property $clock_pin arrival_max_rise]) }]
    }
  }
  set target [expr { $latest - 0.1 }]
  # Candidates in order: within 200 um by arrival nearest the target, then the rest by distance.
  set near {}
  set far {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr { hypot($x - $pin_x, $y - $pin_y) / $dbu }]
    set miss [expr { abs($arrival($net) - $target) }]
    if { $distance <= 200 } {
      lappend near [list $net $miss $distance]
    } else {
      lappend far [list $net $miss $distance]
    }
  }
  set candidates [concat [lsort -real -index 1 $near] [lsort -real -index 2 $far]]
  set chosen ""
  foreach candidate $candidates {
    lassign $candidate net miss distance
    if { [llength [$net getITerms]] - 1 + [llength $pins] <= 8 } {
      set chosen $net
      set how "on"
      break
    }
    set leaf [[$net getFirstOutput] getInst]
    set parent [[$leaf findITerm A] getNet]
    set feed ""
    if { $parent != "NULL" && [llength [$parent getITerms]] - 1 + 1 <= 8 } {
      set feed $parent
      set how "beside [$net getName] on"
    } elseif { $parent != "NULL" && [$parent getFirstOutput] != "NULL" } {
      set upper [[[$parent getFirstOutput] getInst] findITerm A]
      if { $upper != "NULL" && [$upper getNet] != "NULL" \
             && [llength [[$upper getNet] getITerms]] - 1 + 1 <= 8 } {
        set feed [$upper getNet]
        set how "two buffers from above [$net getName] on"
      }
    }
    if { $feed == "" } {
      continue
    }
    lassign [clear_of_macros $pin_x $pin_y "the clock buffer of $name"] x y
    # Beside the leaf one buffer stands for the leaf; from the level above, a second buffer stands
    # for the leaf's parent, so that the macro stays at its slice's depth (trial 2 hung it on one
    # buffer there and clocked u_bank_1_1 0.46 ns ahead of its slice).
    # The buffers are sg13g2_buf_4: they drive one macro's pins, and the slower cell keeps the
    # macro nearer its slice's registers (in trial 4 a two-buffer chain of the leaf's
    # sg13g2_buf_8 clocked u_bank_0_0 0.27 ns ahead of its slice).
    set stages [expr { [string match "two buffers*" $how] ? 2 : 1 }]
    set input $feed
    for { set stage 1 } { $stage <= $stages } { incr stage } {
      set sibling [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "clock_sram_[incr siblings]"]
      $sibling setLocation $x [expr { $y + ($stage - 1) * 10 * $dbu }]
      $sibling setPlacementStatus PLACED
      set sibling_net [odb::dbNet_create $block "[$sibling getName]_net"]
      $sibling_net setSigType CLOCK
      [$sibling findITerm A] connect $input
      [$sibling findITerm X] connect $sibling_net
      set input $sibling_net
    }
    set chosen $sibling_net
    break
  }
  if { $chosen == "" } {
    utl::error FLW 411 "No leaf net of the slice of $name, nor its parent, has room for its clock pins."
  }
  foreach pin $pins {
    [$macro findITerm $pin] connect $chosen
  }
  utl::report [format "%-26s %s %-36s %3.0f um from its driver, %.3f ns from the target" $name $how \
    [$chosen getName] $distance $miss]
}
global_connect
utl::report "$siblings clock buffers of SRAMs of their own."

# CONSTRAINTS ON THE BUILT TREE
# Port delays are taken again from the mean clock arrival, now over propagated clocks.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# SRAM INPUT DELAY CELLS (DR-1)
# Every address, data and mask pin gets one sg13g2_dlygate4sd3_1 and every enable one
# sg13g2_dlygate4sd1_1. Tied pins are left alone. A sg13g2_dlygate4sd3_1 gives only about 0.6 ns
# at the slow corner, so hold repair below adds the rest.
set inserted 0
foreach pin [get_pins -of_objects [get_cells *.u_ram.u_macro] -filter "direction == input"] {
  set port [get_property $pin lib_pin_name]
  if { [regexp {^[AB]_(ADDR|DIN|BM)\[} $port] } {
    set cell sg13g2_dlygate4sd3_1
  } elseif { [regexp {^[AB]_(MEN|WEN|REN)$} $port] } {
    set cell sg13g2_dlygate4sd1_1
  } else {
    continue
  }
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $drivers] != 1 } {
    continue
  }
  if { [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]] } {
    continue
  }
  insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name sram_hold -net_name sram_hold_net
  incr inserted
}
utl::report "$inserted delay cells inserted at SRAM inputs."

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  utl::report [format "%s after repair: setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns, TNS %.2f ns" $corner \
    [expr { [sta::worst_slack_scene $scene max] * 1e9 }] \
    [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e9 }] \
    [expr { [sta::worst_slack_scene $scene min] * 1e9 }] \
    [expr { [sta::total_negative_slack_scene_cmd $scene min] * 1e9 }]]
}
