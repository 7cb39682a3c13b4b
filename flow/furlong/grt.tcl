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

# Tiles
# The global router takes the layer above a macro's top obstruction as
# blocked too, which left no vertical layer over the tiles and put the pixel
# bus on M3 and M5 there (287k overflow). During global routing the tiles
# take a copy of their abstract without the M6 obstruction, and M6 is
# blocked over them by adjustment instead, so that M7 stays free as it is.
# The adjustment stops short of the tiles' west and east edges, where the
# router reaches the chain pins.
set lef [open $tile_lef]
set abstract [read $lef]
close $lef
regsub -all {furlong_tile} $abstract furlong_tile_grt abstract
regsub {(\n\s*OBS\M.*?)\n\s*LAYER M6 ;\n\s*RECT[^\n]*} $abstract {\1} abstract
set copy $build_dir/furlong_tile_grt.lef
set file [open $copy w]
puts -nonewline $file $abstract
close $file
read_lef $copy

# The timer needs a view of the routing copy with the same arcs.
foreach corner {slow fast} view [list $tile_lib_ss $tile_lib_ff] {
  set file [open $view]
  set liberty [read $file]
  close $file
  regsub -all {furlong_tile} $liberty furlong_tile_grt liberty
  set copy $build_dir/furlong_tile_grt_$corner.lib
  set file [open $copy w]
  puts -nonewline $file $liberty
  close $file
  read_liberty -corner $corner $copy
}

set tile_master [[ord::get_db] findMaster furlong_tile]
set route_master [[ord::get_db] findMaster furlong_tile_grt]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} continue
  $inst swapMaster $route_master
  set box [$inst getBBox]
  set inset [expr {round($tile_edge_access * $dbu)}]
  set_global_routing_region_adjustment [lmap value [list [expr {[$box xMin] + $inset}] \
    [$box yMin] [expr {[$box xMax] - $inset}] [$box yMax]] \
    {expr {double($value) / $dbu}}] -layer M6 -adjustment 1.0
}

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

foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $route_master} {
    $inst swapMaster $tile_master
  }
}
odb::dbLib_destroy [$route_master getLib]

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this reports nothing and
# no diode is inserted.
check_antennas -report_file $build_dir/reports/5_1_antennas.rpt

estimate_parasitics -global_routing
stage_reports 5_1_grt

write_db $build_dir/5_1_grt.odb
