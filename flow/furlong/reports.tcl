# furlong stage reports: timing at both corners, clock tree, electrical rules

# Registers with the least hold room: the port input registers, the stream
# source and the descriptor read registers
proc late_registers {} {
  set cells [get_cells -of_objects [get_fanout -from [get_ports {desc_* homography_ready pixel_in_*}] \
    -endpoints_only -flat]]
  foreach pattern {u_stream_source.* u_descriptor_bank*.read_data*} {
    set cells [concat $cells [get_cells $pattern]]
  }
  return $cells
}

proc stage_reports {stage} {
  global build_dir
  file mkdir $build_dir/reports
  set report $build_dir/reports/$stage

  report_checks -path_delay max -group_path_count 10 -digits 1 -corner slow -fields {slew cap fanout} \
    > ${report}_setup_ss.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > ${report}_hold_ff.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${report}_drv.rpt
  set late [late_registers]
  report_checks -path_delay min -corner fast -to $late -digits 1 > ${report}_late_hold_ff.rpt
  set path [lindex [find_timing_paths -path_delay min -corner fast -to $late -group_path_count 1] 0]
  puts [format "late registers: %d, worst hold %.1f ps at FF" [llength $late] [get_property $path slack]]

  # Clock arrival at the registers, the tiles and the SRAMs
  set file [open ${report}_clock.rpt w]
  puts $file [format "%-8s %9s %9s %9s %9s %9s" corner registers mean_ps min_ps max_ps skew_ps]
  set pins [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} [dict get $pins core_clk] {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $file [format "%-8s %9d %9.1f %9.1f %9.1f %9.1f" $corner [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high [expr {$high - $low}]]
  }
  puts $file ""
  puts $file [format "%-50s %9s %9s" "macro clock pin" slow_ps fast_ps]
  set macros [get_cells -filter "ref_name =~ fakeram* || ref_name == furlong_tile"]
  foreach pin [get_pins -of_objects $macros -filter "lib_pin_name == clk || lib_pin_name == core_clk"] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk]} continue
    puts $file [format "%-50s %9.1f %9.1f" [get_full_name $pin] \
      [expr {[dict get $times core_clk slow] * 1e12}] [expr {[dict get $times core_clk fast] * 1e12}]]
  }
  close $file

  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_design_area
}
