# Netlist of a database without its physical-only cells, and optionally its
# wires estimated from placement as SPEF, for the flat timing check (openroad)

foreach name {NETLIST_DB NETLIST_OUT} {
  if {![info exists ::env($name)]} {
    puts "write_netlist: $name is not set"
    exit 2
  }
}
if {[catch {read_db $::env(NETLIST_DB)} message]} {
  puts "write_netlist: cannot read $::env(NETLIST_DB): $message"
  exit 2
}

set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    lappend physical $master
  }
}
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# Estimated wires, with the clock nets on M5 as the flow estimates them
if {[info exists ::env(NETLIST_SPEF)]} {
  source [file join [file dirname [info script]] sta_libraries.tcl]
  read_corner_libraries SS $::env(STA_LIBERTY)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(NETLIST_SPEF)
}
