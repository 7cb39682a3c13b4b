# Bad input for check_layout_targets: a copy of the tile with 40% of its logic
# cells swapped to their SLVT twins and 15% of the core's area added in
# buffers, which breaks both the SLVT limit and the utilization target

read_db $::env(CASE_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
  set twin [$db findMaster [regsub {_L$} $name _SL]]
  if {$twin ne "NULL" && [incr index] % 5 < 2} {
    $inst swapMaster $twin
  }
}

set core [$block getCoreArea]
set master [$db findMaster BUFx24_ASAP7_75t_L]
set area [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil(0.15 * [$core dx] * double([$core dy]) / $area))}]
for {set index 0} {$index < $count} {incr index} {
  set buffer [odb::dbInst_create $block $master case_area_$index]
  $buffer setLocation [$core xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
}
puts "layout_slvt_crowded: $count buffers added"
write_db $::env(CASE_OUT)
