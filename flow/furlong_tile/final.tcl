# furlong_tile finish: filler, supplies, final checks, the final database,
# DEF, netlist and extracted parasitics, and the final timing reports

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
source flow/common/asap7.tcl
read_db $::env(ROUTED_DB)

# Filler
# Plain filler only, in both flavours so that each gap takes its neighbours'
# implant. Decap cells have M1 shapes that can break spacing to the wires
# already routed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# Checks
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
if {[check_antennas -report_file $reports/6_final_antennas.rpt] > 0} {
  error "final: antenna violations remain"
}
if {![design_is_routed]} {
  error "final: unrouted nets remain"
}

# Database, DEF and netlist
# Both are written ahead of extract_parasitics, which drops the router's
# patches.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# Parasitics
# ASAP7 has one set of extraction rules, read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# Timing on the extracted layout
set ::clock_tree_built 1
read_sdc flow/furlong_tile/flow.sdc
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_setup_ss.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.rpt
source flow/common/clock_insertion.tcl
report_insertion core_clk $reports/6_final_clock.rpt
report_clock_slew $reports/6_final_clock.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
