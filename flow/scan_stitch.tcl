source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_1_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

# The port that clocks this pin, through buffers, inverters and clock gates; empty if none.
proc clock_port { iterm } {
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if { [$pin isInputSignal] } {
        lappend inputs $pin
      }
    }
    set master [[$driver getMaster] getName]
    if { [string match sg13g2_slgcp_* $master] } {
      set iterm [$driver findITerm CLK]
    } elseif { [llength $inputs] == 1 } {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
}

# The net that a port drives, past its input buffer.
proc port_load_net { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# A buffer between two nets, placed inside the core next to the port.
proc port_buffer { name input output port } {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# SCAN FLOPS BY CLOCK
set flops(clk) {}
set flops(reg_clk) {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if { ![info exists flops($clock)] } {
    utl::error FLW 131 "[$inst getName] is clocked from '$clock', neither clk nor reg_clk."
  }
  lappend flops($clock) $inst
}

# ORDER BY PLACEMENT
# Flops are ordered along a serpentine over strips of 20 rows, east in one strip and west in the
# next, and each clock's sequence is then cut into its chains.
set strip [expr { 20 * 3.78 * $dbu }]
proc serpentine { insts } {
  global strip
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr { int($y / $strip) }]
    set along [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A synchronizer's first stage never ends a chain, because its output would then also reach a port.
proc first_stage { inst } {
  set name [string map {\\ ""} [$inst getName]]
  return [regexp {\.(meta|stages\[0\])\$} $name]
}

set chains {}
set ordered [serpentine $flops(clk)]
set count [llength $ordered]
for { set chain 0 } { $chain < 8 } { incr chain } {
  set first [expr { $chain * $count / 8 }]
  set last [expr { ($chain + 1) * $count / 8 - 1 }]
  lappend chains [list clk [lrange $ordered $first $last]]
}
lappend chains [list reg_clk [serpentine $flops(reg_clk)]]

# STITCH
set scan_enable [port_load_net scan_en]
set index 0
foreach chain $chains {
  lassign $chain clock members
  if { [llength $members] < 2 } {
    utl::error FLW 132 "Chain $index on $clock has [llength $members] flops."
  }
  set last [llength $members]
  while { [first_stage [lindex $members [incr last -1]]] } {}
  set members [concat [lreplace $members $last $last] [lindex $members $last]]

  set input [odb::dbNet_create $block "scan_in_${index}_buffered"]
  port_buffer "scan_in_${index}_buffer" [[$block findBTerm "scan_in\[$index\]"] getNet] $input "scan_in\[$index\]"
  set previous $input
  foreach inst $members {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The port was tied low in the netlist until its chain existed.
  set output [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$output getITerms] {
    set tie [$iterm getInst]
    if { ![string match sg13g2_tie* [[$tie getMaster] getName]] } {
      utl::error FLW 133 "scan_out\[$index\] is driven by [$tie getName], not a tie cell."
    }
    odb::dbInst_destroy $tie
  }
  port_buffer "scan_out_${index}_buffer" $previous $output "scan_out\[$index\]"

  utl::report [format "Chain %d on %-7s %5d flops, from %s to %s" $index $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr index
}
global_connect

write_db $::env(RESULTS_DIR)/3_2_place_scan.odb
