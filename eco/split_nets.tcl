# NETS THAT THE ROUTER TOOK AROUND THE SRAMS
# Sourced by eco/stepping_b.tcl. Some data nets that cross a row of SRAMs are routed around it
# through the channels, two or three times their placed length, and stay over the transition
# limit with the strongest driver. The resizer buffers on its Steiner estimate of the net and does
# not see the detour. Here a buffer is put on the routed wire itself: half way along the route from
# the driver to the worst load, or at the nearest point of the route that lies on a row.

# Loads over a fraction of the limit on the routes, as "driver pin" -> list of load pins. Clock
# nets are left out.
proc split_candidates { limit } {
  global corners
  set_max_transition $limit [current_design]
  set loads {}
  utl::redirectStringBegin
  report_check_types -max_slew -violators -scenes $corners -max_count 1000000 -digits 3
  set text [utl::redirectStringEnd]
  set_max_transition 0.75 [current_design]
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name] } {
      lappend loads $name
    }
  }
  set result {}
  foreach name [lsort -unique $loads] {
    set load [get_pins -quiet $name]
    if { $load == "" || [get_property $load direction] != "input" } {
      continue
    }
    set net [get_nets -quiet -of_objects $load]
    if { $net == "" || [[sta::sta_to_db_net $net] getSigType] != "SIGNAL" } {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    dict lappend result [get_full_name $driver] [get_full_name $load]
  }
  return $result
}

# Points of a routed net and the wire lengths between them, in database units. Vias join points
# with the same position, so a point is keyed by its position only.
proc route_graph { db_net } {
  set wire [$db_net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set end $::odb::dbWireDecoder_END_DECODE
  set starts [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
  set points [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
  set junction $::odb::dbWireDecoder_JUNCTION
  set vias [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
  set edges {}
  set previous ""
  array set by_id {}
  for { set step 0 } { $step < 1000000 } { incr step } {
    set op [$decoder next]
    if { $op == $end } {
      break
    }
    if { $op in $starts } {
      set previous ""
    } elseif { $op == $junction } {
      set id [$decoder getJunctionValue]
      set previous [expr { [info exists by_id($id)] ? $by_id($id) : "" }]
    } elseif { $op in $vias } {
      if { $previous != "" } {
        set by_id([$decoder getJunctionId]) $previous
      }
    } elseif { $op in $points } {
      lassign [$decoder getPoint] x y
      set here "$x,$y"
      set by_id([$decoder getJunctionId]) $here
      if { $previous != "" && $previous != $here } {
        lassign [split $previous ,] px py
        set length [expr { abs($x - $px) + abs($y - $py) }]
        dict lappend edges $previous [list $here $length]
        dict lappend edges $here [list $previous $length]
      }
      set previous $here
    }
  }
  if { $step >= 1000000 } {
    utl::error FLW 531 "the wire of [$db_net getName] did not end."
  }
  return $edges
}

proc nearest_point { edges x y } {
  set best ""
  set distance 0
  foreach here [dict keys $edges] {
    lassign [split $here ,] px py
    set d [expr { abs($px - $x) + abs($py - $y) }]
    if { $best == "" || $d < $distance } {
      set best $here
      set distance $d
    }
  }
  return $best
}

# Shortest route from one point to another (Dijkstra; a net has at most a few hundred points).
proc route_path { edges from to } {
  set distance [dict create $from 0]
  set previous [dict create]
  set open [list $from]
  set done [dict create]
  while { [llength $open] > 0 } {
    set best [lindex $open 0]
    foreach here $open {
      if { [dict get $distance $here] < [dict get $distance $best] } {
        set best $here
      }
    }
    set open [lsearch -all -inline -exact -not $open $best]
    dict set done $best 1
    if { $best == $to } {
      break
    }
    foreach edge [dict get $edges $best] {
      lassign $edge next length
      if { [dict exists $done $next] } {
        continue
      }
      set d [expr { [dict get $distance $best] + $length }]
      if { ![dict exists $distance $next] || $d < [dict get $distance $next] } {
        if { ![dict exists $distance $next] } {
          lappend open $next
        }
        dict set distance $next $d
        dict set previous $next $best
      }
    }
  }
  if { ![dict exists $distance $to] } {
    return {}
  }
  set path [list $to]
  while { [lindex $path 0] != $from } {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  return $path
}

proc on_row { x y } {
  global split_rows split_blocked
  foreach box $split_blocked {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 0
    }
  }
  foreach box $split_rows {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

# The point of the path at each step of 5 um, with its distance from the driver.
proc path_samples { path } {
  global dbu
  set step [expr { 5 * $dbu }]
  set samples {}
  set walked 0
  for { set i 1 } { $i < [llength $path] } { incr i } {
    lassign [split [lindex $path [expr { $i - 1 }]] ,] x0 y0
    lassign [split [lindex $path $i] ,] x1 y1
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    for { set s 0 } { $s < $length } { incr s $step } {
      set f [expr { double($s) / $length }]
      lappend samples [list [expr { $walked + $s }] \
        [expr { round($x0 + $f * ($x1 - $x0)) }] [expr { round($y0 + $f * ($y1 - $y0)) }]]
    }
    set walked [expr { $walked + $length }]
  }
  return [list $walked $samples]
}

proc split_nets { candidates } {
  global block dbu split_rows split_blocked
  set split_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend split_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set split_blocked {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend split_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      set box [$blockage getBBox]
      lappend split_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set count 0
  set split {}
  dict for { driver_name load_names } $candidates {
    set driver [get_pins -quiet $driver_name]
    if { $driver == "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads {}
    foreach name $load_names {
      set load [get_pins -quiet $name]
      if { $load != "" && [get_nets -quiet -of_objects $load] == $net } {
        lappend loads $load
      }
    }
    if { [llength $loads] == 0 } {
      utl::report "split: $driver_name was changed by the repair and is left as it is."
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    set edges [route_graph $db_net]
    if { [dict size $edges] == 0 } {
      utl::report "split: [$db_net getName] has no route and is left as it is."
      continue
    }
    set box [[sta::sta_to_db_pin $driver] getBBox]
    set from [nearest_point $edges [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    # The load farthest along the route.
    set far ""
    set far_length -1
    foreach load $loads {
      set box [[sta::sta_to_db_pin $load] getBBox]
      set to [nearest_point $edges [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      set path [route_path $edges $from $to]
      lassign [path_samples $path] length samples
      if { $length > $far_length } {
        set far_length $length
        set far [list $path $samples]
      }
    }
    lassign $far path samples
    set half [expr { $far_length / 2.0 }]
    set best ""
    foreach sample $samples {
      lassign $sample s x y
      if { [on_row $x $y] && ($best == "" || abs($s - $half) < abs([lindex $best 0] - $half)) } {
        set best $sample
      }
    }
    if { $best == "" } {
      utl::report "split: no row under the route of [$db_net getName]; it is left as it is."
      continue
    }
    lassign $best s x y
    incr count
    set name eco_split_$count
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_full_name $net] -load_pins $loads \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name $name -net_name ${name}_net
    lappend split $name
    utl::report [format "split: %s, route %.0f um to %s, buffer %s at (%.1f, %.1f) um, %.0f um from the driver" \
      [$db_net getName] [expr { $far_length / $dbu }] [join [lmap l $loads { get_full_name $l }] ", "] \
      $name [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [expr { $s / $dbu }]]
  }
  return $split
}
