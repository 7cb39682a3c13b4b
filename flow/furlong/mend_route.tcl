# furlong mend: routes the listed nets of a round in a scratch session. Every
# other net comes from held_routing.py as special wiring, which the global
# and detailed routers leave as it is and route around.

source flow/furlong/settings.tcl
set_thread_count $threads

set round $::env(MEND_ROUND)
set output $build_dir/5_3_mend_$round
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_lef $tile_lef
read_def ${output}_held.def

# A round without nets to route writes an empty violation report.
if {[file size ${output}_nets.txt] == 0} {
  close [open $build_dir/reports/5_3_mend_${round}_drc.rpt w]
} else {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  global_route -congestion_report_file $build_dir/reports/5_3_mend_${round}_congestion.rpt -allow_congestion -verbose
  detailed_route -output_drc $build_dir/reports/5_3_mend_${round}_drc.rpt -droute_end_iter 30 -verbose 1
  # The router writes no report when nothing is left.
  if {![file exists $build_dir/reports/5_3_mend_${round}_drc.rpt]} {
    close [open $build_dir/reports/5_3_mend_${round}_drc.rpt w]
  }
}
write_def ${output}_routed.def
