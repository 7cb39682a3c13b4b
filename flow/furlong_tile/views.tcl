# furlong_tile views for the top from the routed tile and its extracted
# parasitics: Liberty of one corner a session, and the LEF abstract
#
# With several corners loaded, write_timing_model gives every view the slow
# clock-to-output, so the Makefile runs this once for each corner. The view
# SDC is the flow's, which leaves scan_en free so that the top can time both
# modes from one view, and it drops the driving cells, which the model would
# otherwise fold into every arc.

set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set corners [list $corner]
source flow/common/asap7.tcl
read_db $build/6_final.odb
set ::clock_tree_built 1
set ::furlong_tile_views 1
read_sdc flow/furlong_tile/flow.sdc
read_spef $build/6_final.spef

set suffix [dict get {slow ss typical tt fast ff} $corner]
write_timing_model -library_name furlong_tile_$suffix $build/furlong_tile_$suffix.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/furlong_tile.lef
}
