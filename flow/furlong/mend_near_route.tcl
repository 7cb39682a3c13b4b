# furlong mend, round 4: routes the listed nets in a scratch session, in two
# passes. MEND_PASS=guides reads held_routing.py's DEF, in which every other
# routed net is special wiring, and writes the global route's guides.
# MEND_PASS=route reads held_near.py's DEF, in which the held nets near
# those guides are ordinary routed nets, puts back the first pass's guides
# and routes: the router routes only the nets that have guides, and checks
# every rule against the near ones, moving them only to clear a violation.

source flow/furlong/settings.tcl
set_thread_count $threads

set output $build_dir/5_3_mend_4
set pass $::env(MEND_PASS)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_lef $tile_lef
read_def [dict get [list guides ${output}_special.def route ${output}_held.def] $pass]

set block [ord::get_db_block]
set report $build_dir/reports/5_3_mend_4_drc.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -congestion_report_file $build_dir/reports/5_3_mend_4_${pass}_congestion.rpt -allow_congestion -verbose
if {$pass eq "guides"} {
  write_guides ${output}.guides
} else {
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  read_guides ${output}.guides
  set guided [llength [lsearch -all -not [lmap net [$block getNets] {llength [$net getGuides]}] 0]]
  puts "mend: $guided nets with guides"
  detailed_route -output_drc $report -droute_end_iter 30 -verbose 1
  # The router writes no report when nothing is left.
  if {![file exists $report]} {
    close [open $report w]
  }
  write_def ${output}_routed.def
}
