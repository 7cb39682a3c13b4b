# furlong_tile ECO on the routed tile: repair on extracted parasitics, new
# guides for the nets that the repair changed, and a detailed route
#
# Run with make TILE_ECO=1, which also makes the finish start from its
# database.

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
source flow/common/asap7.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc flow/furlong_tile/flow.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_3_eco_before.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Each net's pins and their places before the repair
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$iterm getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5 -setup_margin 0

# Legalize the new and resized cells only
# Unchanged cells are locked, so that only new and resized cells move and
# the rest of the timing stays as extracted.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} continue
  if {[dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute
# The nets that the repair changed get new guides. The detailed router of
# this build routes every net from its guide again and takes the wires
# already in the database as obstacles (a trial left a million shorts), so
# every signal wire is removed first and the whole tile is routed from the
# guides.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    incr changed
  }
}
puts "ECO: $changed nets changed"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
if {[check_antennas -report_file $reports/5_3_eco_antennas.rpt] > 0} {
  error "eco: antenna violations"
}
report_design_area
write_db $build/5_3_eco.odb
