# furlong views for the level above: the Liberty of one corner a session, and the abstract
#
# With several corners loaded, write_timing_model gives every view the slow
# clock-to-output, so the Makefile runs this once for each corner.

source flow/furlong/settings.tcl
set_thread_count $threads

set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
set suffix [string tolower $process]
read_db $build_dir/6_final.odb
foreach lib [corner_libs $process] {
  read_liberty $lib
}
read_liberty [dict get [list SS $tile_lib_ss FF $tile_lib_ff] $process]
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $build_dir/6_final.spef

# The model would fold the inputs' driving cell into every arc, so the ports
# are driven ideally here.
set_drive 0 [all_inputs]
write_timing_model -library_name furlong_$suffix $build_dir/furlong_$suffix.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/furlong.lef
}
