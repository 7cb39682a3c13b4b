# furlong mend: parasitics of the database that a round starts from, in a
# session of its own, because extraction drops the router's patches from the
# database in memory

source flow/furlong/settings.tcl
set_thread_count $threads

read_db $::env(MEND_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_mend_$::env(MEND_ROUND)_before.spef
