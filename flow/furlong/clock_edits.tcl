# furlong clock tree edits: arrivals, delay buffers

# Arrivals in ps at a corner, midway between early and late
proc arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times core_clk $corner]} {
    return ""
  }
  return [expr {[dict get $times core_clk $corner] * 1e12}]
}

# A macro clock pin's own arrival carries the tags of exceptions that start
# at the clock, so its driver's output stands in for it.
proc tree_arrival {pin corner} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  return [arrival $driver $corner]
}

proc register_mean {corner} {
  return [expr {[mean_clock_arrival core_clk $corner] * 1.0}]
}

# A clock buffer ahead of the given loads of a net
proc add_delay_buffer {name net loads x y} {
  make_instance $name $::clock_delay_buffer
  make_net ${name}_out
  connect_pin $net $name/A
  set output ""
  foreach candidate [get_nets ${name}_out*] {
    set output $candidate
  }
  foreach load $loads {
    disconnect_pin $net $load
    connect_pin $output $load
  }
  connect_pin $output $name/Y
  set inst [$::block findInst $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [[$inst findITerm Y] getNet] setSigType CLOCK
  return $output
}

# Takes a buffer out, its loads back on its input net
proc remove_delay_buffer {name} {
  set input [get_nets -of_objects [get_pins $name/A]]
  set output [get_nets -of_objects [get_pins $name/Y]]
  set loads [get_pins -of_objects $output -filter "direction == input"]
  foreach load $loads {
    disconnect_pin $output $load
  }
  disconnect_pin $input $name/A
  disconnect_pin $output $name/Y
  delete_instance $name
  delete_net $output
  foreach load $loads {
    connect_pin $input $load
  }
}

# Each tile clock pin must arrive ahead of the registers' mean arrival by the
# tile's own insertion delay. Delay buffers ahead of the tile's leaf buffer
# are added where the pin is early and taken out where it is late. Returns
# the number of buffers changed.
proc balance_tile_pins {tiles insertion step suffix} {
  set mean [register_mean slow]
  set changed 0
  foreach tile $tiles {
    set name [$tile getName]
    set pin [get_pins $name/core_clk]
    set early [expr {$mean - $insertion - [tree_arrival $pin slow]}]
    set count [expr {round($early / $step)}]
    set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set input [get_pins -of_objects $leaf -filter "direction == input"]
    set box [[$tile findITerm core_clk] getBBox]
    for {set index 0} {$index < $count} {incr index} {
      add_delay_buffer clock_tile_delay_[$tile getId]_${suffix}_$index [get_nets -of_objects $input] $input \
        [$box xCenter] [$box yCenter]
      incr changed
    }
    for {set index 0} {$index < -$count} {incr index} {
      set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      set buffer [get_full_name [get_cells -of_objects $driver]]
      if {![string match clock_tile_delay_* $buffer]} break
      remove_delay_buffer $buffer
      incr changed
    }
  }
  return $changed
}

proc report_tile_pins {tiles} {
  foreach tile $tiles {
    set name [$tile getName]
    puts [format "%s: pin at %.1f ps (SS), %.1f ps (FF)" $name \
      [tree_arrival [get_pins $name/core_clk] slow] [tree_arrival [get_pins $name/core_clk] fast]]
  }
  puts [format "register tree: mean arrival %.1f ps at SS, %.1f ps at FF" [register_mean slow] [register_mean fast]]
}
