# furlong_tile global placement, with a buffer at every port

set build $::env(BUILD_DIR)
source flow/common/asap7.tcl
read_db $build/2_floorplan.odb
read_sdc flow/furlong_tile/flow.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Port buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# Global placement
global_placement -density 0.65 -timing_driven -routability_driven

write_db $build/3_1_place_gp.odb
