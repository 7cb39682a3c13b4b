# furlong ECO on the routed database: repair what extraction shows, route only the changes

source flow/furlong/settings.tcl
set_thread_count $threads

read_db $build_dir/5_2_route.odb
source flow/furlong/corners.tcl
source flow/furlong/reports.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# Extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/scratch/5_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/scratch/5_2_route.spef
}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "routed: setup WNS %.1f ps, hold WNS %.1f ps" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]

if {$setup < 0 || $hold < 0} {
  # Only new and resized cells may move, so the rest is locked meanwhile.
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set before [dict create]
  foreach net [$block getNets] {
    dict set before [$net getName] [llength [$net getITerms]]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_timing -hold -hold_margin 5 -max_buffer_percent 2
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins changed lose their wires and are routed again.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] != [llength [$net getITerms]]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "eco: $rerouted nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1
}

estimate_parasitics -global_routing
write_db $build_dir/5_3_eco.odb
