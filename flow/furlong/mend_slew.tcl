# furlong mend, round 5: data nets over the slew limit after round 4 are
# routed again on M6 and M7
#
# Round 4 routed some pixel repeater nets again because the router's check
# paired them with a neighbour at a repeater's pin. The global router sees
# the M7 tracks over the tiles as full, so the new routes ran through a
# channel between tiles on M4 and M5: pixel_repeater_south_20_net took 209 um
# of wire for a 129 um span and 388 ps of slew at SS, against 320
# (runs/furlong_mend4.rst). A larger driver does not mend it: on the same
# wire a BUFx16f still gives 340 ps. Here each data net whose loads see more
# than 300 ps at SS or FF on round 4's extraction loses its wire and gets
# guides of its own: a corridor on M6 and M7 over its pins' bounding box,
# widened by 10 um on each side, and every layer from M1 to M7 over each pin.
# The detailed router then routes these nets alone, with every other net's
# wires kept and checked, as in round 4.

source flow/furlong/settings.tcl
set_thread_count $threads

set input $::env(MEND_INPUT)
set output $build_dir/5_3_mend_5
set limit 300.0
set corridor 10.0
read_db $input
source flow/furlong/corners.tcl
source flow/furlong/clock_edits.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Slew on the extracted parasitics, both corners
foreach corner {slow fast} {
  read_spef -corner $corner ${output}_before.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_max_transition $limit [current_design]
with_output_to_variable report { report_check_types -max_slew -violators }
set over {}
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit_read slew]} {
    if {[regexp {VIOLATED} $line]} {
      error "mend: unread slew line: $line"
    }
    continue
  }
  # The report leaves the escapes out of instance names: the tiles'
  # g_tile\[8\].u_tile is printed g_tile[8].u_tile.
  set iterm NULL
  set cut [string last / $pin]
  if {$cut > 0} {
    set inst_name [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$cut - 1}]]]
    set iterm [$block findITerm $inst_name/[string range $pin [expr {$cut + 1}] end]]
  }
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    puts "mend: slew $slew ps at $pin, not a load pin, left"
    continue
  }
  set db_net [$iterm getNet]
  if {[$db_net getSigType] eq "CLOCK"} {
    puts "mend: slew $slew ps at $pin on a clock net, left"
    continue
  }
  set name [$db_net getName]
  if {![dict exists $over $name] || [dict get $over $name] < $slew} {
    dict set over $name $slew
  }
}
if {![dict size $over]} {
  puts "mend: no data net over $limit ps"
}

# Wires off, and the guides of every net
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
set layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  lappend layers [$tech findLayer $name]
}
proc add_guide {net layer xl yl xh yh} {
  set box [odb::Rect]
  $box init $xl $yl $xh $yh
  odb::dbGuide_create $net $layer $layer $box 0
}
set names [open ${output}_nets.txt w]
set margin [expr {round($corridor * $dbu)}]
set pin_margin [expr {round(0.6 * $dbu)}]
dict for {name slew} $over {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set xl [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set yl [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set xh [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set yh [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  foreach layer [lrange $layers 5 6] {
    add_guide $net $layer [expr {$xl - $margin}] [expr {$yl - $margin}] [expr {$xh + $margin}] [expr {$yh + $margin}]
  }
  foreach box $boxes {
    foreach layer $layers {
      add_guide $net $layer [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
        [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]
    }
  }
  puts $names $name
  puts [format "mend: %s, %.1f ps, %d pins over %.1f x %.1f um" $name $slew [llength $boxes] \
    [expr {($xh - $xl) / double($dbu)}] [expr {($yh - $yl) / double($dbu)}]]
}
close $names
puts "mend: [dict size $over] data nets over $limit ps to route again on M6 and M7"

# Detailed route of the listed nets, with the clock nets' non-default rules
# off as in round 4
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set report $build_dir/reports/5_3_mend_5_drc.rpt
file delete $report
if {[dict size $over]} {
  detailed_route -output_drc $report -droute_end_iter 30 -verbose 1
}
if {![file exists $report]} {
  close [open $report w]
}
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
set unrouted 0
dict for {name _} $over {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    puts "mend: $name has no wire"
    incr unrouted
    continue
  }
}
if {$unrouted} {
  error "mend: $unrouted listed nets have no wire"
}
write_db ${output}.odb
# Wire by layer of each listed net
dict for {name _} $over {
  report_wire_length -net [string map {[ \\[ ] \\]} $name] -detailed_route -verbose
}
