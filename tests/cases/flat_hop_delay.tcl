# Bad input for check_flat_timing: the top's netlist with 40 hold buffers on one
# stream bit between g_tile[1] and g_tile[2], which breaks setup on that hop

read_db $::env(CASE_DB)
set block [ord::get_db_block]

set sink ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "furlong_tile" && [string map {\\ ""} [$inst getName]] eq "g_tile\[2\].u_tile"} {
    set sink [$inst findITerm "stream_in_data\[0\]"]
  }
}
if {$sink eq "" || $sink eq "NULL" || [$sink getNet] eq "NULL"} {
  puts "flat_hop_delay: no connected stream_in_data\[0\] on g_tile\[2\].u_tile"
  exit 2
}

set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set net [$sink getNet]
$sink disconnect
for {set index 0} {$index < 40} {incr index} {
  set buffer [odb::dbInst_create $block $master case_hop_delay_$index]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block case_hop_delay_net_$index]
  [$buffer findITerm Y] connect $net
}
$sink connect $net

set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(CASE_OUT)
