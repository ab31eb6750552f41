# The netlist of a database, without physical-only cells, for a power estimate before detailed
# routing (make power-estimate). NETLIST_DB names the database, NETLIST_OUT the Verilog file.
foreach name {NETLIST_DB NETLIST_OUT} {
  if { ![info exists ::env($name)] } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
if { ![file readable $::env(NETLIST_DB)] } {
  puts "FAIL: $::env(NETLIST_DB) cannot be read"
  exit 1
}
read_db $::env(NETLIST_DB)
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if { [regexp {^sg13g2_(fill|decap|antenna)} [$cell getName]] } {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist written to $::env(NETLIST_OUT)"
