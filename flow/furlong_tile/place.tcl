# furlong_tile repair and detailed placement, with the placed timing reports

set build $::env(BUILD_DIR)
source flow/common/asap7.tcl
read_db $build/3_2_place_scan.odb
read_sdc flow/furlong_tile/flow.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Repair
# Slew, capacitance and fanout first, then setup at both corners. Hold waits
# for the clock tree.
repair_design
repair_timing -setup -setup_margin 0

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_setup_ss.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts [format "Placed: %d cells, %.0f um2, utilization %.1f%%, SLVT %.1f%%" \
  $cells $area [expr {100 * $area / $core_area}] [expr {100.0 * $slvt / $cells}]]

write_db $build/3_place.odb
