# SRAM ANTENNA DIODES
# The SRAM LEF views state no antenna gate or diffusion area, so the router's antenna check sees
# neither a long wire into an SRAM input nor one from an SRAM output into a cell's gate. One
# sg13g2_antennanp goes beside every driven SRAM input and beside every cell input that an SRAM
# output drives. Clock pins and tied pins are left alone. Sourced before global routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if { $diode == "NULL" } {
  utl::error FLW 421 "sg13g2_antennanp is not in the libraries."
}

proc ::sram_antenna_driver_is_tie { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 1
}

set targets {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [string match *_CLK [[$iterm getMTerm] getName]] } {
      continue
    }
    if { [$iterm isInputSignal] } {
      if { ![::sram_antenna_driver_is_tie $net] } {
        lappend targets $iterm
      }
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
          lappend targets $load
        }
      }
    }
  }
}

set count 0
foreach iterm $targets {
  lassign [$iterm getAvgXY] found x y
  set inst [odb::dbInst_create $block $diode "sram_antenna_$count"]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
  incr count
}
utl::report "$count antenna diodes placed at SRAM pins and at the gates that SRAMs drive."

global_connect
detailed_placement
check_placement -verbose
