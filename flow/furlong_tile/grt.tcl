# furlong_tile global route, repair on routed parasitics and antenna check

set build $::env(BUILD_DIR)
source flow/common/asap7.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc flow/furlong_tile/flow.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Layers
# Nothing is routed above M6, which carries the tile's supply pins. M1 only
# reaches the cell pins. The adjustments reserve the share of each layer that
# pin access and the power straps take from the global router's estimate.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25

# Global route
set reports $build/reports
file mkdir $reports
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on routed parasitics
# Each repair is followed by legalization and an incremental route of the
# nets that it touched. Slew keeps a 30% margin, because the extracted slew
# of the long high-fanout nets comes out up to 28% above the global route's
# estimate (337 ps at FF against 263 ps, with a limit of 320 ps).
repair_design -slew_margin 30 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 8 -setup_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
estimate_parasitics -global_routing
check_placement -verbose

# Antennas
# ASAP7's technology LEF states no antenna rules and its library no diode, so
# this check finds nothing here. It stays in case the rules are added.
set antenna_nets [check_antennas -report_file $reports/5_1_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
  check_antennas -report_file $reports/5_1_antennas.rpt
}

# Reports
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup_ss.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_drv.rpt
source flow/common/clock_insertion.tcl
report_insertion core_clk $reports/5_1_grt_clock.rpt
report_clock_slew $reports/5_1_grt_clock.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build/5_1_grt.odb
