# furlong_tile detailed route and antenna rounds

set build $::env(BUILD_DIR)
set reports $build/reports
source flow/common/asap7.tcl
read_db $build/5_1_grt.odb

# Detailed route
set_routing_layers -signal M2-M6 -clock M4-M6
set route_args [list -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Antennas
# Each round of repair needs another detailed route.
set rounds 0
while {[check_antennas -report_file $reports/5_2_antennas.rpt] > 0 && $rounds < 3} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route {*}$route_args
  incr rounds
}

if {![design_is_routed]} {
  error "route: unrouted nets remain"
}
report_design_area
write_db $build/5_2_route.odb
