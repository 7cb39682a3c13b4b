# furlong finish: fill, supplies, parasitics and the hand-off files

source flow/furlong/settings.tcl
set_thread_count $threads

read_db $::env(ROUTED_DB)
source flow/furlong/corners.tcl
source flow/furlong/reports.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set block [ord::get_db_block]

# Fill every free site, then tie every supply pin, fill included
# Every Vt has its own filler, because the filler must match its row
# neighbours' implant.
set fillers {}
foreach cell $fill_cells {
  foreach tag $vt_tags {
    lappend fillers [regsub {_L$} $cell _$tag]
  }
}
# Fill goes into the placement keep-outs too. The row ends that placement
# keeps free (place.tcl) were left empty on the seventh layout, and 301
# n-well pieces there reached no tap (sign-off's lvs, wells).
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fillers
global_connect
check_placement

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
# The netlist leaves out fillers and taps, 1.49 million of its 1.55 million
# instances, as the tile's does.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc

# Timing at both corners, each from its own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
# Port delays count from the mean clock arrival, so the SDC is read again
# on the extracted clock nets.
read_sdc $func_sdc
set_propagated_clock [all_clocks]
stage_reports 6_final
