# Power of every instance and the capacitance of every net that a clock cell drives, on one
# netlist, extraction and activity at the typical corner. scripts/power_breakdown.py sorts the
# result into groups and parts; this script only measures.

# SETTINGS
foreach name {POWER_NETLIST POWER_SPEF POWER_SDC POWER_LIBERTY POWER_ACTIVITY POWER_SCOPE POWER_OUT} {
  if { ![info exists ::env($name)] } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(POWER_NETLIST) $::env(POWER_SPEF) $::env(POWER_SDC) $::env(POWER_LIBERTY) \
                $::env(POWER_ACTIVITY)] {
  if { ![file readable $file] } {
    puts "FAIL: $file cannot be read"
    exit 1
  }
}

# DESIGN
foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design dmt_tx
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

set out_dir $::env(POWER_OUT)
file mkdir $out_dir
report_activity_annotation > $out_dir/annotation.txt
report_power -digits 6 > $out_dir/groups.txt

# INSTANCES
# One line an instance: name, cell, internal, switching, leakage and total power in watts.
set scene [sta::cmd_scene]
set out [open $out_dir/instances.tsv w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $out [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" [get_full_name $inst] [get_property $inst ref_name] \
    $internal $switching $leakage $total]
}
close $out

# CLOCK NETS
# Each net of the clock network, with its driver, load count, and pin and wire capacitance in pF
# at the typical corner, as report_net gives them. The network is traced from every register's
# clock pin (SRAMs included) up through the A or CLK input of each driver to the ports.
set out [open $out_dir/clock_nets.tsv w]
puts $out "net\tdriver\tcell\tloads\tpin_pf\twire_pf"
set count 0
set seen [dict create]
set queue [all_registers -clock_pins]
while { [llength $queue] > 0 } {
  set pin [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set net [get_nets -quiet -of_objects $pin]
  if { $net == "" } {
    continue
  }
  set name [get_full_name $net]
  if { [dict exists $seen $name] } {
    continue
  }
  dict set seen $name 1
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $drivers] != 1 } {
    continue
  }
  set inst [get_cells -of_objects $drivers]
  report_net -digits 6 $name > $out_dir/net.txt
  set file [open $out_dir/net.txt]
  set text [read $file]
  close $file
  if { ![regexp {Pin capacitance: ([0-9.]+)} $text -> pin_cap] \
         || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire_cap] } {
    puts "FAIL: report_net of $name gives no pin or wire capacitance"
    exit 1
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  puts $out [format "%s\t%s\t%s\t%d\t%s\t%s" $name [get_full_name $inst] [get_property $inst ref_name] \
    $loads $pin_cap $wire_cap]
  incr count
  foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if { [get_property $input lib_pin_name] in {A CLK} } {
      lappend queue $input
    }
  }
}
close $out
file delete $out_dir/net.txt
if { $count == 0 } {
  puts "FAIL: no net carries a clock"
  exit 1
}
puts "$count clock nets"
puts "power breakdown written to $out_dir"
