# Clock slew, skew, insertion delay and port registers of one level, one mode and one corner a session (openroad)

# A missed target exits with 1, an input that can't be read with 2
proc quit {code message} {
  if {$code == 2} {
    puts [format "%-5s %-10s %s" FAIL input $message]
  }
  puts "check_clocks: $message"
  exit $code
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs
# openroad passes no arguments to a script, so they come from the environment.
# A parasitics file of "none" estimates the wires from placement instead.
set level [setting CLOCK_LEVEL furlong_tile]
set mode [setting CLOCK_MODE func]
set corner [setting CLOCK_CORNER SS]
if {$level ni {furlong furlong_tile} || $mode ni {func shift} || $corner ni {SS TT FF}} {
  quit 2 "CLOCK_LEVEL, CLOCK_MODE and CLOCK_CORNER must be furlong or furlong_tile, func or shift, and SS, TT or FF"
}
set run [dict get {furlong build/signoff_top furlong_tile build/signoff_tile} $level]
set database [setting CLOCK_DB $run/layout/final.odb]
set spef [setting CLOCK_SPEF $run/parasitics/$corner.spef]
set sdc [setting CLOCK_SDC constraints/${level}_$mode.sdc]
set tile_lib [setting CLOCK_TILE_LIB build/furlong_tile/furlong_tile_[string tolower $corner].lib]
set liberty [setting STA_LIBERTY build/sta_checks/liberty]

# Targets
# The registers on port paths stay within 30 ps of their clock's mean
# arrival, at every corner. The plan gives no goal for the skew over all of a
# clock's registers, so it is held to 5% of the clock's period, as sign-off
# holds the port registers of an ASAP7 block.
set port_spread [setting CLOCK_PORT_SPREAD 30]
set skew_share [setting CLOCK_SKEW_PERCENT 5]

set inputs [list $database $sdc $spef]
if {$level eq "furlong"} {
  lappend inputs $tile_lib
}
foreach path $inputs {
  if {$path ne "none" && ![file readable $path]} {
    quit 2 "cannot read $path"
  }
}
puts "check_clocks: $level, $mode at $corner"

set failures 0
proc result {passed name detail} {
  puts [format "%-5s %-10s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Design
if {[catch {read_db $database} message]} {
  quit 2 "cannot read $database: $message"
}
if {[[ord::get_db_block] getName] ne $level} {
  quit 2 "$database holds [[ord::get_db_block] getName], not $level"
}
source [file join [file dirname [info script]] sta_libraries.tcl]
if {[catch {read_corner_libraries $corner $liberty [expr {$level eq "furlong" ? $tile_lib : ""}]} message]} {
  quit 2 $message
}

# Parasitics ahead of the SDC, whose port delays count from the arrivals
if {$spef eq "none"} {
  puts "note: no parasitics, wires estimated from placement"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {[catch {read_spef $spef} message]} {
  quit 2 "cannot read $spef: $message"
}

record_clock_slew_limits
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  quit 2 "cannot read $sdc: $message"
}
set clocks [lmap clock [all_clocks] {sta::get_name $clock}]
if {![llength $clocks]} {
  quit 2 "$sdc creates no clock"
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Clock slew at every cell pin of the clock network, against the limit that
# the SDC gives its clocks
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macros {}
set worst [dict create]
set over [dict create]
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $macro_masters} {
    lappend macros $cell
  }
  foreach pin [get_pins -of_objects $cell] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      quit 2 "no slew at [get_full_name $pin]"
    }
    foreach clock [get_property $pin clocks] {
      set name [sta::get_name $clock]
      if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slew [get_full_name $pin]]
      }
      if {[dict exists $::clock_slew_limits $name] && $slew > [dict get $::clock_slew_limits $name]} {
        dict incr over $name
      }
    }
  }
}
foreach name $clocks {
  if {![dict exists $worst $name]} {
    result 0 slew "$name reaches no cell pin"
  } elseif {![dict exists $::clock_slew_limits $name]} {
    result 0 slew "$name has no clock-path max transition in $sdc (worst [format %.1f [lindex [dict get $worst $name] 0]] ps)"
  } else {
    lassign [dict get $worst $name] slew where
    set count [expr {[dict exists $over $name] ? [dict get $over $name] : 0}]
    result [expr {$count == 0}] slew [format "%s worst %.1f ps at %s, limit %s ps, %d pins over" \
      $name $slew $where [dict get $::clock_slew_limits $name] $count]
  }
}

# Insertion delay and skew at the registers
# The latencies are those that at_mean_arrival uses: the middle of early and
# late at each register's clock pin, macros left out.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set means [dict create]
set register_pin [dict create]
foreach name $clocks {
  if {![dict exists $latencies $name]} {
    result 0 skew "$name reaches no register"
    continue
  }
  set values {}
  set latest ""
  dict for {pin corners} [dict get $latencies $name] {
    set value [ps [lindex [dict values $corners] 0]]
    lappend values $value
    dict set register_pin $name [get_full_name [$pin instance]] $value
    if {$latest eq "" || $value > [lindex $latest 0]} {
      set latest [list $value [get_full_name [$pin instance]]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $name $mean
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set goal [expr {$skew_share / 100.0 * [get_property [get_clocks $name] period]}]
  result [expr {$high - $low <= $goal}] skew [format "%s skew %.1f ps over %d registers, goal %.0f ps; insertion mean %.1f, %.1f to %.1f ps (latest %s)" \
    $name [expr {$high - $low}] [llength $values] $goal $mean $low $high [lindex $latest 1]]
}

# Registers on port paths
# Paths that a max delay bounds (the asynchronous resets) do not count from
# the mean arrival and are left out.
proc port_register {path side} {
  if {[$path is_path_delay] || [$path is_unconstrained]} {
    return {}
  }
  set pin [get_property $path [expr {$side eq "input" ? "endpoint" : "startpoint"}]]
  if {[catch {get_property $path [expr {$side eq "input" ? "endpoint_clock" : "startpoint_clock"}]} clock]
      || $clock in {"" NULL} || [$pin instance] in {"" NULL}} {
    return {}
  }
  set name [sta::get_name $clock]
  set instance [get_full_name [$pin instance]]
  if {![dict exists $::register_pin $name $instance]} {
    return {}
  }
  return [list $name $instance [dict get $::register_pin $name $instance]]
}

# The path ends of a search are freed by the next one, so each list is read
# before the next search.
set registers [dict create]
foreach side {input output} {
  if {$side eq "input"} {
    set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
  } else {
    set paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 16 -unique_paths_to_endpoint]
  }
  foreach path $paths {
    set found [port_register $path $side]
    if {[llength $found]} {
      dict set registers [lrange $found 0 1] [lindex $found 2]
    }
  }
}
foreach name $clocks {
  if {![dict exists $means $name]} continue
  set count 0
  set outside 0
  set furthest 0.0
  set where ""
  dict for {key value} $registers {
    if {[lindex $key 0] ne $name} continue
    incr count
    set offset [expr {$value - [dict get $means $name]}]
    if {abs($offset) > $port_spread} {
      incr outside
    }
    if {abs($offset) > abs($furthest)} {
      set furthest $offset
      set where [lindex $key 1]
    }
  }
  if {$count} {
    result [expr {$outside == 0}] ports [format "%s %d port registers, furthest %+.1f ps from the mean at %s, %d beyond %s ps" \
      $name $count $furthest $where $outside $port_spread]
  } else {
    puts "      $name has no register on a port path"
  }
}

# Macro clock pins against the registers around them
# The SRAM clock pins run ahead of the registers that drive and capture them,
# which covers their input hold. A tile's pin is reported against the top's
# mean arrival.
proc pin_latency {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict size $arrival]} {
    return ""
  }
  set clock [lindex [dict keys $arrival] 0]
  return [list $clock [ps [lindex [dict values [dict get $arrival $clock]] 0]]]
}

proc register_latency {pin} {
  set instance [get_full_name [$pin instance]]
  dict for {name registers} $::register_pin {
    if {[dict exists $registers $instance]} {
      return [dict get $registers $instance]
    }
  }
  return ""
}

foreach cell $macros {
  set name [get_full_name $cell]
  set clock_pins {}
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      lappend clock_pins $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  if {![llength $clock_pins]} {
    result 0 macros "$name has no clocked pin"
    continue
  }
  lassign [pin_latency [lindex $clock_pins 0]] clock arrival
  if {$arrival eq "" || ![dict exists $means $clock]} {
    result 0 macros "no clock arrival at [get_full_name [lindex $clock_pins 0]]"
    continue
  }
  if {[get_property $cell ref_name] eq "furlong_tile"} {
    puts [format "      %s clock pin %.1f ps, lead %.1f ps over the mean arrival of %s" \
      $name $arrival [expr {[dict get $means $clock] - $arrival}] $clock]
    continue
  }
  set around {}
  if {[llength $inputs]} {
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
      lappend around [register_latency $pin]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
      lappend around [register_latency $pin]
    }
  }
  set around [lsearch -all -inline -not -exact $around ""]
  if {![llength $around]} {
    result 0 macros "$name has no register around it"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$around] / [llength $around]}]
  puts [format "      %s clock pin %.1f ps, %d registers around it at %.1f ps, lead %.1f ps" \
    $name $arrival [llength $around] $mean [expr {$mean - $arrival}]]
}

if {$failures} {
  quit 1 "$failures targets missed in $level, $mode at $corner"
}
puts "check_clocks: $level holds its clock targets in $mode at $corner"
