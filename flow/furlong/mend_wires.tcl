# furlong mend: the routed nets of a round written into its database

source flow/furlong/settings.tcl

set output $build_dir/5_3_mend_$::env(MEND_ROUND)
read_db ${output}_placed.odb
source ${output}_wires.tcl

set block [ord::get_db_block]
set file [open ${output}_nets.txt]
set unrouted 0
foreach name [split [string trim [read $file]] \n] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    puts "mend: $name has no wire"
    incr unrouted
  }
}
close $file
if {$unrouted} {
  error "mend: $unrouted listed nets have no wire"
}
write_db ${output}.odb
