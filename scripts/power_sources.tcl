# Writes the feed points of sign-off's static drop analysis: the crossings of the block's TopMetal1
# straps with the chip's TopMetal2 straps, which are assumed to run east to west every 200 um for
# each net, VDD and VSS 100 um apart, the first VDD strap 50 um above the die's south edge.
set chip_pitch 200.0
set first_strap { VDD 50.0 VSS 150.0 }

read_db $::env(POWER_DB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]

set out [open $::env(POWER_SOURCES) w]
puts $out "# Written by scripts/power_sources.tcl from the power grid; do not edit."
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    utl::error FLW 601 "Supply net $net_name is not in the database."
  }

  # TOPMETAL1 STRAPS
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "TopMetal1" } {
        continue
      }
      if { [$box getDY] < [$box getDX] } {
        continue
      }
      lappend straps [list [expr { ([$box xMin] + [$box xMax]) / 2 / $dbu }] \
        [expr { [$box yMin] / $dbu }] [expr { [$box yMax] / $dbu }]]
    }
  }
  if { [llength $straps] == 0 } {
    utl::error FLW 602 "$net_name has no TopMetal1 strap."
  }

  # CROSSINGS
  set points {}
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x y_min y_max
    for { set y [dict get $first_strap $net_name] } { $y < [$die yMax] / $dbu } \
      { set y [expr { $y + $chip_pitch }] } {
      if { $y >= $y_min && $y <= $y_max } {
        lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
      }
    }
  }
  puts $out "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  utl::report "$net_name: [llength $straps] TopMetal1 straps, [llength $points] feed points."
}
close $out
