# furlong Vt ECO, second session: the swaps that eco_vt.tcl chose, made on a
# fresh copy of the routed database, which keeps its wires and the
# router's patches

source flow/furlong/settings.tcl

read_db $::env(VT_INPUT)
set block [ord::get_db_block]

set file [open $build_dir/5_4_vt_swaps.txt]
set lines [split [string trim [read $file]] \n]
close $file
set swaps 0
foreach line $lines {
  if {$line eq ""} continue
  lassign $line name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "vt apply: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $before} {
    error "vt apply: $name is [[$inst getMaster] getName], not $before"
  }
  set master [[ord::get_db] findMaster $after]
  if {$master eq "NULL"} {
    error "vt apply: no master $after"
  }
  if {![$inst swapMaster $master]} {
    error "vt apply: $name could not take $after"
  }
  incr swaps
}
puts "vt apply: $swaps cells swapped"
write_db $build_dir/5_4_vt.odb
