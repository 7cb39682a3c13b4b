# furlong_tile scan chains, stitched by the global placement
#
# A session of its own: the stitch edits the database directly, and the timer
# of a session that has already timed the design does not follow those edits.

set build $::env(BUILD_DIR)
read_db $build/3_1_place_gp.odb
source flow/common/scan_stitch.tcl
write_db $build/3_2_place_scan.odb
