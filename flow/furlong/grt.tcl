# furlong global route on M2 to M7, with the pixel bus on M7 over the tiles

source flow/furlong/settings.tcl
set_thread_count $threads

read_db $build_dir/4_cts.odb
source flow/furlong/corners.tcl
source flow/furlong/reports.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# Tiles: their routing copy
source flow/furlong/tile_routing_copy.tcl
use_tile_routing_copy

# Global route
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -congestion_iterations $congestion_iterations \
  -allow_congestion -verbose

# Clock tree on the global routes
# The tree stage builds and balances the tree on estimated wires. On the
# third route one level-3 net at the band's east end drove 27 buffers over
# 70 um with 258 ps of slew at SS, and the port registers below it came up to
# 108 ps after the mean. Here every clock net over the SDC's 60 ps at SS is
# mended on global-route parasitics, and the design is routed again. The
# second round also brings the port registers back to the mean. The tile
# pins are balanced in a third round of their own, on routes that include
# every edit: balanced right after the edits, whose nets had no wires yet,
# they came out of the next routes 31 to 62 ps early.
# The whole design is routed again after each round. Incremental routing of
# the new nets stopped on GRT-0232 (congestion) after 25 minutes. The
# estimate on placement first gives the edited nets parasitics, without
# which the setup repair below stopped on EST-0104.
source flow/furlong/clock_edits.tcl
set tiles [lmap cell [get_cells -filter "ref_name =~ furlong_tile*"] {sta::sta_to_db_inst $cell}]
set insertion_slow [lindex [tile_insertion $tile_reports] 0]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  report_tile_pins $tiles
  if {$round < 3} {
    puts "clock edits, round $round: [mend_clock_slew 60 grt$round]"
  }
  if {$round == 2} {
    balance_port_registers grt
  }
  if {$round == 3} {
    set step 24.0
    set delay_buffers [get_cells -quiet clock_tile_delay_*]
    if {[llength $delay_buffers]} {
      set buffer [get_full_name [lindex $delay_buffers 0]]
      set step [expr {[arrival [get_pins $buffer/Y] slow] - [arrival [get_pins $buffer/A] slow]}]
    }
    set clock_changes [balance_tile_pins $tiles $insertion_slow $step grt]
    puts [format "tile pins: %d delay buffers added or removed, %.1f ps each" $clock_changes $step]
  }
  estimate_parasitics -placement
  detailed_placement -max_displacement {100 100}
  global_route -congestion_report_file $build_dir/reports/5_1_congestion_clock$round.rpt \
    -congestion_iterations $congestion_iterations -allow_congestion -verbose
}
estimate_parasitics -global_routing
report_tile_pins $tiles

# Setup repair with routed parasitics
# Hold repair is left to the ECO on the extracted layout: on these
# parasitics it had not finished its first iteration after 25 minutes.
# Repair with incremental routing had not finished its first iteration after
# 15 minutes either, so the whole design is routed again after each of two
# rounds of repair.
if {$grt_repair} {
  for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 10 -repair_tns 100
    detailed_placement -max_displacement {100 100}
    global_route -congestion_report_file $build_dir/reports/5_1_congestion_repair$round.rpt \
      -congestion_iterations $congestion_iterations -allow_congestion -verbose
  }
}

estimate_parasitics -global_routing
report_tile_pins $tiles

restore_tile_abstract

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this reports nothing and
# no diode is inserted.
check_antennas -report_file $build_dir/reports/5_1_antennas.rpt

estimate_parasitics -global_routing
stage_reports 5_1_grt

write_db $build_dir/5_1_grt.odb
