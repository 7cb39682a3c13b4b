# furlong mend on the routed top, one round: edits on the extracted
# parasitics, the edited cells legalized, and the nets that they touch
# unrouted and listed for mend_route.tcl. Every other wire stays as routed.
#
# Round 1 takes the ECO's last router violations and the clock nets over the
# slew limit, round 2 the port registers' clock arrivals, and both repair
# slew, setup and hold. Each round reads the parasitics that
# mend_extract.tcl wrote from the database before it, since extraction in
# this session would drop the router's patches from every net.

source flow/furlong/settings.tcl
set_thread_count $threads

set round $::env(MEND_ROUND)
set input $::env(MEND_INPUT)
set output $build_dir/5_3_mend_$round
read_db $input
source flow/furlong/corners.tcl
source flow/furlong/reports.tcl
source flow/furlong/clock_edits.tcl
source flow/furlong/clock_estimate.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Round 3 only routes the nets of round 2's violations again.
if {$round < 3} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${output}_before.spef
  }
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  stage_reports 5_3_mend_${round}_before
}

# Cells and connections before the edits
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc connections {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set wired {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set wired [$net getName] [connections $net]
}
set clock_inputs {}
foreach inst [$block getInsts] {
  set input_pin [$inst findITerm A]
  if {$input_pin eq "NULL" || [$input_pin getNet] eq "NULL" || [[$input_pin getNet] getSigType] ne "CLOCK"} continue
  dict set clock_inputs [$inst getName] [[$input_pin getNet] getName]
}

# Wire estimates for the clock nets that an edit changed, in place of their
# extracted sections, as in the ECO
proc read_estimate {clock_nets} {
  global output func_sdc
  if {![llength $clock_nets]} return
  foreach line [clock_estimate::merge $clock_nets ${output}_before.spef ${output}_edited.spef {}] {
    if {![string match "clock estimate: *, * pins, *" $line]} {
      puts $line
    }
  }
  foreach corner {slow fast} {
    read_spef -corner $corner ${output}_edited.spef
  }
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
}

proc changed_clock_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    set input_pin [$inst findITerm A]
    if {$input_pin eq "NULL" || [$input_pin getNet] eq "NULL" || [[$input_pin getNet] getSigType] ne "CLOCK"} continue
    set name [$inst getName]
    set net [$input_pin getNet]
    if {![dict exists $::placed $name] || [dict get $::placed $name] ne
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ||
        ![dict exists $::clock_inputs $name] || [dict get $::clock_inputs $name] ne [$net getName]} {
      lappend nets $net [[$inst findITerm Y] getNet]
    }
  }
  return [lsort -unique $nets]
}

# Nets of the last route's violations
# On the seventh layout the ECO's route left ten, all where the west strip's
# nets reach the tiles' west-edge pins, after 30 passes. Both nets of a
# violation are routed again, the held one too.
set drc_report [dict get {1 5_3_eco_drc.rpt 2 5_3_mend_1_drc.rpt 3 5_3_mend_2_drc.rpt} $round]
set drc_report $build_dir/reports/$drc_report
if {![file readable $drc_report]} {
  error "mend: cannot read $drc_report"
}
set rerouted {}
set file [open $drc_report]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set rerouted $name 1
  }
}
close $file
puts "mend: [dict size $rerouted] nets with router violations: [dict keys $rerouted]"

if {$round == 1} {
  # Clock nets over the slew limit at SS
  # A driver below the largest buffer takes the next size. A split buffer of
  # the ECO that still misses at its input, over 40 um from its driver,
  # moves halfway to the driver, so that the long wire is shared between its
  # input and its output: on the seventh layout clock_split_eco_1 stood
  # 200 um from its level-1 driver and saw 320 ps at its input.
  set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set limit 55.0
  set upsizes {}
  set moves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    lassign [driver_and_loads $net] driver loads
    if {$driver eq "" || ![llength $loads]} continue
    set over {}
    foreach iterm $loads {
      if {[get_property [get_pins [$iterm getName]] slew_max] > $limit} {
        lappend over $iterm
      }
    }
    if {![llength $over]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set index [lsearch $sizes $master]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      lappend upsizes [list $inst [lindex $sizes [expr {$index + 1}]]]
      continue
    }
    lassign [$inst getLocation] driver_x driver_y
    foreach iterm $over {
      set load [$iterm getInst]
      if {![string match clock_split_eco* [$load getName]]} continue
      lassign [$load getLocation] x y
      if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > 40.0} {
        lappend moves [list $load [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]]
      }
    }
  }
  foreach upsize $upsizes {
    lassign $upsize inst master
    puts "clock upsize: [$inst getName] [[$inst getMaster] getName] to $master"
    replace_cell [get_cells [$inst getName]] $master
  }
  foreach move $moves {
    lassign $move inst x y
    lassign [$inst getLocation] old_x old_y
    puts [format "clock move: %s from (%.1f, %.1f) to (%.1f, %.1f)" [$inst getName] \
      [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    $inst setLocation $x $y
  }
  read_estimate [changed_clock_nets]
} elseif {$round == 2} {
  # Port registers within 30 ps of the mean arrival, at SS and at FF
  # The global route stage chose its port delay buffers on estimated wires,
  # and on the seventh layout's route the leaves behind 29 of them came 40
  # to 66 ps late. A leaf whose port registers are late loses its delay
  # buffer, and one whose port registers are early gets one, where that
  # brings the worst of both corners nearer the mean.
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
  set mean(slow) [register_mean slow]
  set mean(fast) [register_mean fast]
  set offsets {}
  foreach cell $registers {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq ""} continue
    set times {}
    foreach corner {slow fast} {
      set time [arrival $clock_pin $corner]
      if {$time eq ""} break
      lappend times [expr {$time - $mean($corner)}]
    }
    if {[llength $times] != 2} continue
    set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    dict lappend offsets [get_full_name $leaf] $times
  }
  set buffer [get_full_name [lindex [get_cells clock_tile_delay_*] 0]]
  foreach corner {slow fast} {
    set step($corner) [expr {[arrival [get_pins $buffer/Y] $corner] - [arrival [get_pins $buffer/A] $corner]}]
  }
  set removed 0
  set delayed 0
  dict for {leaf times} $offsets {
    set worst 0.0
    set late(slow) -1e9
    set late(fast) -1e9
    set early(slow) 1e9
    set early(fast) 1e9
    foreach pair $times {
      foreach corner {slow fast} value $pair {
        set late($corner) [expr {max($late($corner), $value)}]
        set early($corner) [expr {min($early($corner), $value)}]
      }
    }
    set worst [expr {max($late(slow), $late(fast), -$early(slow), -$early(fast))}]
    if {$worst <= 25.0} continue
    set input_pin [get_pins -quiet $leaf/A]
    if {$input_pin eq ""} continue
    set parent [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input_pin] \
      -filter "direction == output"]]]
    if {$late(slow) > 25.0 || $late(fast) > 25.0} {
      if {![string match clock_port_delay_* $parent]} continue
      set after 0.0
      foreach corner {slow fast} {
        set shift($corner) [expr {[arrival $input_pin $corner] - [arrival [get_pins $parent/A] $corner]}]
        set after [expr {max($after, $late($corner) - $shift($corner), $shift($corner) - $late($corner),
          $shift($corner) - $early($corner))}]
      }
      if {$after >= $worst} continue
      puts [format "port registers: %s %+.1f/%+.1f ps at SS/FF, delay buffer %s out (%.1f/%.1f ps)" $leaf \
        $late(slow) $late(fast) $parent $shift(slow) $shift(fast)]
      remove_delay_buffer $parent
      incr removed
    } else {
      set after [expr {max($step(slow) + $late(slow), $step(fast) + $late(fast),
        -$step(slow) - $early(slow), -$step(fast) - $early(fast))}]
      if {$after >= $worst} continue
      puts [format "port registers: %s %+.1f/%+.1f ps at SS/FF, delayed" $leaf $early(slow) $early(fast)]
      set location [[sta::sta_to_db_inst [get_cells $leaf]] getLocation]
      add_delay_buffer clock_port_delay_mend_$delayed [get_nets -of_objects $input_pin] $input_pin {*}$location
      incr delayed
    }
  }
  puts "port registers: [llength $registers], $removed delay buffers out, $delayed leaves delayed"
  read_estimate [changed_clock_nets]

}
if {$round < 3} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # Repair on the extracted parasitics
  # New nets count pin loads only; they are short, since the cells that
  # repair adds stand beside their loads.
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0 -repair_tns 100
  repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 2
  stage_reports 5_3_mend_${round}_repair

  # Legalization of new, resized and moved cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement {100 100}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets to route again: new nets, nets whose pins changed, and every net of a
# cell that moved or changed size
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] &&
      [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
  dict set changed $name 1
}
set cells [open ${output}_nets.txt.cells w]
foreach name [dict keys $changed] {
  set box [[$block findInst $name] getBBox]
  puts $cells "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $cells
set names [open ${output}_nets.txt w]
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $wired $name] || [dict get $wired $name] ne [connections $net] ||
    [dict exists $rerouted $name]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {!$touched} continue
  lassign [driver_and_loads $net] driver loads
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$driver eq "" && ![llength [$net getBTerms]]} continue
  puts $names $name
  incr count
}
close $names
puts "mend: [expr {[llength [$block getInsts]] - [dict size $placed]}] cells added, [dict size $changed] placed anew, $count nets to route"
write_def ${output}_placed.def
write_db ${output}_placed.odb
