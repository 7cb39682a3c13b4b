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

# Setup repair with routed parasitics
# Hold repair is left to the ECO on the extracted layout: on these
# parasitics it had not finished its first iteration after 25 minutes. The
# design is routed again only where setup repair changed it.
if {$grt_repair} {
  estimate_parasitics -global_routing
  set cells_before [llength [get_cells *]]
  repair_timing -setup -setup_margin 10 -repair_tns 100
  if {[llength [get_cells *]] != $cells_before} {
    detailed_placement -max_displacement {100 100}
    global_route -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt \
      -congestion_iterations $congestion_iterations -allow_congestion -verbose
  }
}

restore_tile_abstract

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this reports nothing and
# no diode is inserted.
check_antennas -report_file $build_dir/reports/5_1_antennas.rpt

estimate_parasitics -global_routing
stage_reports 5_1_grt

write_db $build_dir/5_1_grt.odb
