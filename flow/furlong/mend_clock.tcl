# furlong mend, round 6: repeaters on the long clock wires
#
# After round 5, 44 clock pins of the top see more than the SDC's 60 ps at
# SS. All of them hang on the upper levels of the tree: on the signed-off
# layout of runs/furlong_mend5.rst, nets of 120 to 240 um on M6 and M7 whose
# drivers are BUFx16f already, with 24 to 49 ps at the driver and up to
# 125 ps at the far loads. The wire's own resistance makes the slew there, so
# a larger driver does not mend it. Each group of loads that lies far from
# its driver gets a repeater of the driver's size between them, placed so
# that the wire before it and the wires after it are about equally long.
# Where both branches of a net miss, both get one. The repeaters' wires are
# routed in the database itself as in round 4.

source flow/furlong/settings.tcl
set_thread_count $threads

set input $::env(MEND_INPUT)
set output $build_dir/5_3_mend_6
read_db $input
source flow/furlong/corners.tcl
source flow/furlong/clock_edits.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Limits
# A net is mended where a load is over 56 ps at SS and the wire adds more
# than 15 ps to the driver's own slew. Loads within 40 um of each other form
# one group, and a group nearer than 40 um to the driver keeps it.
set limit 56.0
set wire_share 15.0
set group_span 40.0
set reach 40.0

# Timing on round 5's extraction, both corners
foreach corner {slow fast} {
  read_spef -corner $corner ${output}_before.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
puts "mend: before the repeaters"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "furlong_tile"} {
    lappend tiles $inst
  }
}
report_tile_pins $tiles

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc slew {iterm} {
  return [get_property [get_pins [$iterm getName]] slew_max]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
  return [um [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

# Groups of loads by single linkage within the group span
proc load_groups {loads} {
  set groups {}
  foreach iterm $loads {
    set here [centre $iterm]
    set joined [list $iterm]
    set kept {}
    foreach group $groups {
      set near 0
      foreach other $group {
        if {[distance $here [centre $other]] <= $::group_span} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend kept $group
      }
    }
    set groups [linsert $kept end $joined]
  }
  return $groups
}

# A point on one of the two rectilinear paths from the driver to a group,
# on a row and out of the full ones, as near as can be to the given share
# of the way. In trials, points off the rows were legalized up to 45 um
# away.
# Rows stop at the macros' halos, so a point on a row is outside them.
set bin [expr {2 * $dbu}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set key [expr {[$box yMin] / $bin}]} {$key <= [$box yMax] / $bin} {incr key} {
    dict lappend rows $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Cell area in bins of 2 um, to keep repeaters out of full rows
set used {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  dict incr used $key [expr {[$box getDX] * [$box getDY]}]
}

proc crowded {x y} {
  set column [expr {int($x) / $::bin}]
  set row [expr {int($y) / $::bin}]
  set area 0
  foreach i {-1 0 1} {
    foreach j {-1 0 1} {
      set key [expr {$column + $i}],[expr {$row + $j}]
      if {[dict exists $::used $key]} {
        incr area [dict get $::used $key]
      }
    }
  }
  return [expr {$area > 0.75 * 9 * $::bin * $::bin}]
}

proc free {x y} {
  set key [expr {int($y) / $::bin}]
  if {![dict exists $::rows $key]} {
    return 0
  }
  set room [expr {$::dbu}]
  foreach segment [dict get $::rows $key] {
    lassign $segment xl yl xh yh
    if {$y >= $yl && $y <= $yh && $x >= $xl + $room && $x <= $xh - $room} {
      return [expr {![crowded $x $y]}]
    }
  }
  return 0
}

proc free_point {from to share} {
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set total [expr {abs($dx) + abs($dy)}]
  set fractions {}
  for {set step 0} {$step <= 24} {incr step} {
    set fraction [expr {0.2 + 0.025 * $step}]
    lappend fractions [list [expr {abs($fraction - $share)}] $fraction]
  }
  foreach pair [lsort -real -index 0 $fractions] {
    set fraction [lindex $pair 1]
    set run [expr {$fraction * $total}]
    # Across first, then along; and along first, then across
    foreach order {xy yx} {
      if {$order eq "xy"} {
        set first [expr {min($run, abs($dx))}]
        set x [expr {$x0 + ($dx < 0 ? -$first : $first)}]
        set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($run - $first)}]
      } else {
        set first [expr {min($run, abs($dy))}]
        set y [expr {$y0 + ($dy < 0 ? -$first : $first)}]
        set x [expr {$x0 + ($dx < 0 ? -1 : 1) * ($run - $first)}]
      }
      if {[free $x $y]} {
        return [list $x $y $fraction]
      }
    }
  }

  # Off the paths: the free point nearest the ideal one, within 30 um, where
  # the way through it is at most 40 um longer. An SRAM can fill both paths,
  # and in a trial the branch left without its repeater came 30 ps early at
  # FF against the two that had one, and three hold paths between them
  # missed by up to 2.0 ps.
  set ideal_x [expr {$x0 + $share * $dx}]
  set ideal_y [expr {$y0 + $share * $dy}]
  for {set radius 1} {$radius <= 30} {incr radius} {
    for {set i -$radius} {$i <= $radius} {incr i} {
      foreach {x y} [list \
          [expr {$ideal_x + $i * $::dbu}] [expr {$ideal_y - $radius * $::dbu}] \
          [expr {$ideal_x + $i * $::dbu}] [expr {$ideal_y + $radius * $::dbu}] \
          [expr {$ideal_x - $radius * $::dbu}] [expr {$ideal_y + $i * $::dbu}] \
          [expr {$ideal_x + $radius * $::dbu}] [expr {$ideal_y + $i * $::dbu}]] {
        if {![free $x $y]} continue
        set way [expr {[distance $from [list $x $y]] + [distance [list $x $y] $to]}]
        if {$way - [um $total] > 40.0} continue
        return [list $x $y [expr {[distance $from [list $x $y]] / $way}]]
      }
    }
  }
  return ""
}

# Repeaters for one net: returns the number added
proc add_repeaters {db_net} {
  lassign [driver_and_loads $db_net] driver loads
  if {$driver eq "" || ![llength $loads]} {
    return 0
  }
  set master [[$driver getInst] getMaster]
  if {[$master isBlock] || ![string match BUF* [$master getName]]} {
    return 0
  }
  set driver_slew [slew $driver]
  set worst 0.0
  foreach iterm $loads {
    set worst [expr {max($worst, [slew $iterm])}]
  }
  if {$worst <= $::limit} {
    return 0
  }
  if {$worst - $driver_slew <= $::wire_share} {
    puts [format "mend: %s %.1f ps at its loads, %.1f ps at its driver, left" [$db_net getName] $worst $driver_slew]
    return 0
  }

  set from [centre $driver]
  set added 0
  foreach group [load_groups $loads] {
    set over 0
    set x 0.0
    set y 0.0
    foreach iterm $group {
      if {[slew $iterm] > $::limit} {
        set over 1
      }
      lassign [centre $iterm] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    if {!$over} continue
    set to [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    set span 0.0
    foreach iterm $group {
      set span [expr {max($span, [distance $to [centre $iterm]])}]
    }
    set length [distance $from $to]
    if {$length < $::reach} {
      puts [format "mend: %s, %d loads %.1f um from the driver, left" [$db_net getName] [llength $group] $length]
      continue
    }
    # The repeater's input wire runs as far as its longest output wire.
    set share [expr {min(0.8, ($length + $span) / (2.0 * $length))}]
    set point [free_point $from $to $share]
    if {$point eq ""} {
      puts [format "mend: %s, %d loads %.1f um from the driver, no free site on the way, left" \
        [$db_net getName] [llength $group] $length]
      continue
    }
    lassign $point repeater_x repeater_y share
    dict set ::targets clock_repeater_$::repeaters [list $repeater_x $repeater_y]
    set name clock_repeater_$::repeaters
    add_delay_buffer $name [get_nets -of_objects [get_pins [$driver getName]]] \
      [lmap iterm $group {get_pins [$iterm getName]}] $repeater_x $repeater_y [$master getName]
    dict set ::repeater_nets [$db_net getName] 1
    dict set ::repeater_nets [[[[$::block findInst $name] findITerm Y] getNet] getName] 1
    incr ::repeaters
    incr added
    puts [format "mend: %s, %d loads %.1f um from the driver (%.1f ps), repeater %s %.0f%% of the way" \
      [$db_net getName] [llength $group] $length $worst $name [expr {100 * $share}]]
  }
  return $added
}

# Legalization of the new repeaters only
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::placed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement {100 100}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# One pass on the extracted wires. In a trial, a second pass on the wire
# estimates of clock_estimate.tcl put 58.9 ps on two repeaters 45 um from a
# BUFx16f, where the extraction gives 62.2 ps at 72 um from the same driver,
# and added repeaters that no extracted wire calls for.
set repeaters 0
set repeater_nets {}
set targets {}
foreach db_net [$block getNets] {
  if {[$db_net getSigType] ne "CLOCK" || [$db_net isSpecial]} continue
  add_repeaters $db_net
}
legalize
check_placement -verbose

# Each repeater after legalization
foreach inst [$block getInsts] {
  if {![string match clock_repeater_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lassign [dict get $targets [$inst getName]] target_x target_y
  puts [format "mend: repeater %s at (%.1f, %.1f), %.1f um from its target" [$inst getName] [um $x] [um $y] \
    [distance [list $x $y] [list $target_x $target_y]]]
}
puts "mend: $repeaters repeaters, [dict size $repeater_nets] nets to route"

# Nets whose wires on M1 to M3 run over a repeater
# The repeaters stand on free sites, but other nets' wires may cross them,
# and the router routes again only nets that have guides. Those nets lose
# their wires and get a global route; the global router routes only nets
# without wires. A trial without this step kept 19 violations after three
# passes and then stopped with an exception (vector<bool>::_M_fill_insert).
set cells {}
foreach inst [$block getInsts] {
  if {[string match clock_repeater_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set reach_box [expr {round(20.0 * $dbu)}]
set crossing {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $repeater_nets [$net getName]]} continue
  set box [$net getTermBBox]
  set near 0
  foreach cell $cells {
    lassign $cell xl yl xh yh
    if {[$box xMin] - $reach_box < $xh && [$box xMax] + $reach_box > $xl &&
        [$box yMin] - $reach_box < $yh && [$box yMax] + $reach_box > $yl} {
      set near 1
    }
  }
  if {!$near} continue
  $iterator begin [$net getWire]
  set hit 0
  while {!$hit && [$iterator getNextPath $path]} {
    while {!$hit && [$iterator getNextShape $shape]} {
      if {[[odb::dbWirePathShape_layer_get $shape] getName] ni {M1 M2 M3}} continue
      set rect [odb::dbWirePathShape_shape_get $shape]
      foreach cell $cells {
        lassign $cell xl yl xh yh
        if {[$rect xMin] < $xh && [$rect xMax] > $xl && [$rect yMin] < $yh && [$rect yMax] > $yl} {
          set hit 1
          break
        }
      }
    }
  }
  if {$hit} {
    dict set crossing [$net getName] 1
  }
}
puts "mend: [dict size $crossing] nets cross a repeater on M1 to M3: [dict keys $crossing]"

# Global route of the repeaters' nets and the crossing nets
# Round 5's hand-made guides (an M6 and M7 corridor, and every layer over
# each pin) left 19 violations here after three passes, twice, and the
# router then stopped with the exception above; check_drc found no marker
# near a repeater before the route. The global router plans each pin's
# climb to M6 against the wires already there, as in round 4.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set listed [dict merge $repeater_nets $crossing]
foreach name [dict keys $listed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
global_route -congestion_report_file $build_dir/reports/5_3_mend_6_congestion.rpt -allow_congestion -verbose
set guided 0
foreach net [$block getNets] {
  if {[dict exists $listed [$net getName]]} {
    if {[llength [$net getGuides]]} {
      incr guided
    }
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
puts "mend: [dict size $listed] listed nets, $guided with guides"
set names [open ${output}_nets.txt w]
puts $names [join [dict keys $listed] \n]
close $names
write_db ${output}_placed.odb

# Detailed route of the listed nets, non-default rules off as in rounds 4
# and 5
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}
set report $build_dir/reports/5_3_mend_6_drc.rpt
file delete $report
if {$repeaters} {
  detailed_route -output_drc $report -drc_report_iter_step 1 -droute_end_iter 30 -verbose 1
}
if {![file exists $report]} {
  close [open $report w]
}
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
set unrouted 0
foreach name [dict keys $listed] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    puts "mend: $name has no wire"
    incr unrouted
  }
}
if {$unrouted} {
  error "mend: $unrouted listed nets have no wire"
}
write_db ${output}.odb
foreach name [dict keys $repeater_nets] {
  report_wire_length -net [string map {[ \\[ ] \\]} $name] -detailed_route -verbose
}
