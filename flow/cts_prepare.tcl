set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set centre_y [expr { ([$die yMin] + [$die yMax]) / 2 }]

# ORFS sources this file inside a proc, so the macro list is global.
set ::macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend ::macros $inst
  }
}

proc inside_macro { x y } {
  foreach macro $::macros {
    set box [$macro getBBox]
    set margin [expr { 20 * [[ord::get_db_block] getDbUnitsPerMicron] }]
    if { $x > [$box xMin] - $margin && $x < [$box xMax] + $margin \
           && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin } {
      return 1
    }
  }
  return 0
}

# ROOT-LEVEL GATES
# Each gate goes to the centroid of its sinks, which is where the tree builder moves it in any
# case. Fixed at the die centre, the gates cost 1.0 ns of insertion delay. Where a centroid falls
# on a macro, the gate is pulled towards the die centre in 10 um steps until it is 20 um clear.
foreach name {front fft ext buffer_0 buffer_1 buffer_2} {
  set gate [$block findInst "u_cg_$name.u_gate"]
  if { $gate == "NULL" } {
    utl::error FLW 401 "Clock gate u_cg_$name.u_gate is not in the netlist."
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr sinks
    }
  }
  set x [expr { $sum_x / $sinks }]
  set y [expr { $sum_y / $sinks }]
  set steps 0
  while { [inside_macro $x $y] } {
    set length [expr { hypot($centre_x - $x, $centre_y - $y) }]
    if { $length < 10.0 * $dbu || [incr steps] > 1000 } {
      utl::error FLW 403 "No free place for u_cg_$name between its sinks and the die centre."
    }
    set x [expr { $x + ($centre_x - $x) * 10.0 * $dbu / $length }]
    set y [expr { $y + ($centre_y - $y) * 10.0 * $dbu / $length }]
  }
  $gate setLocation [expr { round($x) }] [expr { round($y) }]
  $gate setPlacementStatus PLACED
  utl::report [format "Gate u_cg_%-9s %5d sinks, placed at %.0f / %.0f um" $name $sinks \
    [expr { $x / $dbu }] [expr { $y / $dbu }]]
}

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them ahead of their slices.
# Their clock pins come off the net here and go onto a leaf of their slice's register tree after
# the tree is built. Each record keeps the macro, its pins and the slice flops on the same clock.
set ::sram_clock_pins {}
foreach macro $::macros {
  set name [$macro getName]
  set prefix [string range $name 0 [string first ".u_ram." $name]]
  set pins {}
  set flops {}
  foreach iterm [$macro getITerms] {
    if { [[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] == "NULL" } {
      continue
    }
    lappend pins [[$iterm getMTerm] getName]
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if { ![[$inst getMaster] isBlock] && [string first $prefix [$inst getName]] == 0 } {
        lappend flops [$inst getName]
      }
    }
    $iterm disconnect
  }
  set flops [lsort -unique $flops]
  if { [llength $flops] == 0 } {
    utl::error FLW 402 "$name shares its clock net with no flop of its slice."
  }
  lappend ::sram_clock_pins [list $name $pins $flops]
}
utl::report "[llength $::sram_clock_pins] SRAMs taken off the clock nets for the tree."
