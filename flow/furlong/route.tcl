# furlong detailed route

source flow/furlong/settings.tcl
set_thread_count $threads

read_db $build_dir/5_1_grt.odb

# The router stops after 20 passes, and what remains goes to the ECO stage.
set route_passes 20
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $route_passes -save_guide_updates -verbose 1

check_antennas -report_file $build_dir/reports/5_2_antennas.rpt
report_design_area

write_db $build_dir/5_2_route.odb
