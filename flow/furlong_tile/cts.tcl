# furlong_tile clock tree, timing repair on the built tree and detailed placement

set build $::env(BUILD_DIR)
source flow/common/asap7.tcl
read_db $build/3_place.odb
read_sdc flow/furlong_tile/flow.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Clock wires
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M6, so it is estimated with M5's 19 ohm/um instead.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6

# Clock tree
# The three clock gates (furlong_clock_gate) get subtrees of their own, which
# the builder balances against the free branch.
clock_tree_synthesis \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets

# Port budgets on the built tree
# With the flag set, the SDC propagates the clock and counts the port delays
# from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc flow/furlong_tile/flow.sdc
estimate_parasitics -placement

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Repair
# Setup and hold at both corners. The 10 ps hold margin covers the difference
# between the placement estimate and the extracted layout, and the flat
# timing at the top. The chain inputs carry their own 25 ps in the SDC, and
# the shift paths are timed because scan_en is left free.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 0

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup_ss.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_drv.rpt

# Insertion delay and skew at the flops, for the top's clock pin
source flow/common/clock_insertion.tcl
report_insertion core_clk $reports/4_cts_clock.rpt
report_clock_slew $reports/4_cts_clock.rpt

report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build/4_cts.odb
