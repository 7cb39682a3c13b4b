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
proc add_delay_buffer {name net loads x y {master ""}} {
  if {$master eq ""} {
    set master $::clock_delay_buffer
  }
  make_instance $name $master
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

# A net's driving pin ("" if none) and its input pins
proc driver_and_loads {db_net} {
  set driver ""
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [list $driver $loads]
}

# Clock nets of the tree whose loads see more than the limit at SS are
# mended once, from the timing before any edit. Loads that come more than
# 15 ps after the net's earliest load move to a new buffer of the driver's
# size beside them, fed from the driver's own input, so that they keep their
# depth in the tree. On a net with even arrivals whose loads spread over more
# than 40 um, the half beyond the median moves the same way, and the driver
# moves to the half that it keeps. Any other net gets the next
# larger buffer. Returns the number of edits.
proc mend_clock_slew {limit suffix} {
  set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set splits {}
  set upsizes {}
  foreach db_net [$::block getNets] {
    if {[$db_net getSigType] ne "CLOCK"} continue
    lassign [driver_and_loads $db_net] driver loads
    if {$driver eq "" || ![llength $loads]} continue
    set master [[[$driver getInst] getMaster] getName]
    if {$master ni $sizes} continue

    set slow 0
    set times {}
    foreach iterm $loads {
      set pin [get_pins [$iterm getName]]
      if {[get_property $pin slew_max] > $limit} {
        incr slow
      }
      set time [arrival $pin slow]
      if {$time eq ""} {
        set time [tree_arrival $pin slow]
      }
      lappend times $time
    }
    if {!$slow} continue

    set earliest [tcl::mathfunc::min {*}$times]
    set late {}
    foreach iterm $loads time $times {
      if {$time > $earliest + 15.0} {
        lappend late $iterm
      }
    }
    set block_load 0
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set block_load 1
      }
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
      set box [$iterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
    if {!$block_load && [llength $late] >= 2 && [tcl::mathfunc::max {*}$times] - $earliest > 20.0} {
      lappend splits [list $driver $late 0]
    } elseif {!$block_load && [llength $loads] >= 4 && max($width, $height) > 40.0} {
      set axis [expr {$width > $height ? $xs : $ys}]
      set order [lsort -real -indices $axis]
      set half [lmap index [lrange $order [expr {[llength $order] / 2}] end] {lindex $loads $index}]
      lappend splits [list $driver $half 1]
    } elseif {[lindex $sizes end] ne $master} {
      lappend upsizes [list [$driver getInst] [lindex $sizes [expr {[lsearch $sizes $master] + 1}]]]
    }
  }

  set index 0
  foreach split $splits {
    lassign $split driver late move
    set inst [$driver getInst]
    set input [get_nets -of_objects [get_pins [$inst getName]/A]]
    set x 0.0
    set y 0.0
    foreach iterm $late {
      set box [$iterm getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
    }
    set count [llength $late]
    set total [llength [[$driver getNet] getITerms]]
    set pins [lmap iterm $late {get_pins [$iterm getName]}]
    set name clock_split_${suffix}_$index
    add_delay_buffer $name [get_nets -of_objects [get_pins [$driver getName]]] $pins \
      [expr {$x / $count}] [expr {$y / $count}] [[$inst getMaster] getName]
    # The new buffer hangs on the driver's input, beside the driver.
    disconnect_pin [get_nets -of_objects [get_pins $name/A]] $name/A
    connect_pin $input $name/A
    puts [format "clock split: %d of %d pins of %s to %s" $count $total [[$driver getNet] getName] $name]
    # After a split by place, the driver moves to the loads that it keeps.
    if {$move} {
      set x 0.0
      set y 0.0
      set kept 0
      foreach iterm [[$driver getNet] getITerms] {
        if {$iterm eq $driver} continue
        set box [$iterm getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
        incr kept
      }
      $inst setLocation [expr {round($x / $kept)}] [expr {round($y / $kept)}]
    }
    incr index
  }
  foreach upsize $upsizes {
    lassign $upsize inst master
    puts "clock upsize: [$inst getName] [[$inst getMaster] getName] to $master"
    replace_cell [get_cells [$inst getName]] $master
  }
  return [expr {[llength $splits] + [llength $upsizes]}]
}

# Port registers within 30 ps of the mean arrival
# A leaf buffer whose port registers are late by more than 20 ps moves up to
# its parent's input net, where that brings them nearer the mean, and one
# whose port registers are early by more than 20 ps gets a delay buffer ahead
# of it. Returns the number of edits.
proc balance_port_registers {suffix} {
  set registers {}
  foreach pin [get_fanout -from [get_ports {desc_* homography_ready pixel_in_*}] -endpoints_only -flat] {
    lappend registers [get_cells -of_objects $pin]
  }
  foreach pin [get_fanin -to [get_ports {desc_ready homography_valid homography_last homography_data* pixel_out_*}] \
      -startpoints_only -flat] {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
    lappend registers $cell
  }
  set registers [lsort -unique $registers]

  set mean [register_mean slow]
  set offsets {}
  foreach cell $registers {
    set clock_pin ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        set clock_pin $pin
      }
    }
    if {$clock_pin eq ""} continue
    set time [arrival $clock_pin slow]
    if {$time eq ""} continue
    set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    dict lappend offsets [get_full_name $leaf] [expr {$time - $mean}]
  }

  set moved 0
  set delayed 0
  dict for {leaf times} $offsets {
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set input [get_pins -quiet $leaf/A]
    if {$input eq ""} continue
    set parent [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    if {$offset > 20.0 && $parent ne "" && [get_pins -quiet [get_full_name $parent]/A] ne ""} {
      set step [expr {[arrival $input slow] - [arrival [get_pins [get_full_name $parent]/A] slow]}]
      if {abs($offset - $step) < $offset} {
        set parent [get_full_name $parent]
        set upper [get_nets -of_objects [get_pins $parent/A]]
        disconnect_pin [get_nets -of_objects $input] $input
        connect_pin $upper $input
        # A delay buffer left without loads would stop the detailed router
        # (DRT-0222).
        if {![llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $parent/Y]] \
            -filter "direction == input"]]} {
          remove_delay_buffer $parent
        }
        incr moved
      }
    } elseif {$offset < -20.0} {
      set location [[sta::sta_to_db_inst [get_cells $leaf]] getLocation]
      add_delay_buffer clock_port_delay_${suffix}_$delayed [get_nets -of_objects $input] $input {*}$location
      incr delayed
    }
  }
  puts "port registers: [llength $registers], $moved leaves moved up, $delayed delayed"
  return [expr {$moved + $delayed}]
}
