# Top floorplan settings that break the targets on purpose, for the failure
# test of scripts/check_floorplan.tcl. Each line below must be reported.
set max_routing_layer M8
set io_ver_layer M6
set strip_width 10.0
set tile_channel 14.0
set macro_halo 0.0
