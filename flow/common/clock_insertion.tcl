# Clock insertion delay and skew at the registers, one line a corner
#
# Reads the latencies that /opt/signoff/sdc.tcl measures for at_mean_arrival
# (the midpoint of early and late at each register's clock pin), so the SDC
# must be read with the tree built and the clock propagated.

proc report_insertion {clock file} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    dict for {corner seconds} $corners {
      dict lappend times $corner [expr {$seconds * 1e12}]
    }
  }

  set stream [open $file w]
  puts $stream [format "%-8s %9s %9s %9s %9s %9s" corner registers mean_ps min_ps max_ps skew_ps]
  dict for {corner values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set line [format "%-8s %9d %9.1f %9.1f %9.1f %9.1f" $corner [llength $values] $mean $low $high [expr {$high - $low}]]
    puts $stream $line
    puts "Insertion $line"
  }
  close $stream

  # report_clock_skew fails on -clocks in this build, so it reports every clock
  foreach scene [dict keys $times] {
    foreach check {-setup -hold} {
      report_clock_skew $check -scenes $scene -digits 1 >> $file
    }
    report_clock_latency -clocks $clock -scenes $scene -digits 1 >> $file
  }
}

# Worst slew over the corners at every pin of the clock nets
proc report_clock_slew {file} {
  set worst 0.0
  set where ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set pin [get_pins [$iterm getName]]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set where [$iterm getName]
      }
    }
  }
  set line [format "worst clock pin slew %.1f ps at %s" $worst $where]
  set stream [open $file a]
  puts $stream $line
  close $stream
  puts $line
}
