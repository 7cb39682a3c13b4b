# Instance boxes of a placed database, one line each, for the layout picture
# Usage: openroad -exit scripts/dump_placement.tcl  (DB and OUT in the environment)

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]

set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" \
  [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  puts $out [format "%s %s %s %.3f %.3f %.3f %.3f" \
    [$inst getName] [[$inst getMaster] getName] [[$inst getMaster] getType] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
