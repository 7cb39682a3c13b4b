# furlong placement of the top's own cells around the fixed tiles and SRAMs

source flow/furlong/settings.tcl
set_thread_count $threads

read_db $build_dir/2_pdn.odb
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_liberty $tile_lib_ss
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics
# The platform leaves M8 and M9 without resistance, which stops any power grid
# analysis, so they take the values of the extraction rules.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Pixel bus on the M7 tracks that the power grid leaves free over the tiles
source flow/furlong/pixel_pipe.tcl

# Keep-outs beside the tiles
# The channels between tile columns carry the chain hops pin to pin on M4 and
# M6. Repeaters that legalization moved there from the crowded east end of
# the band left the router no room around them, and it shorted their wires
# to the tiles (99 of the second route's 123 violations). The channels take
# no cells, and the strips keep 3 um free beside the tiles' pin edges.
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "furlong_tile"} {
    lappend tile_boxes [$inst getBBox]
  }
}
set die_right [[$block getDieArea] xMax]
set pin_keepout [expr {round(3.0 * $dbu)}]
# The row end caps, a halo and a site or two away from the tiles, stay
# outside the keep-outs.
set end_cap [expr {round(($macro_halo + 0.3) * $dbu)}]
set keepouts 0
foreach west $tile_boxes {
  foreach east $tile_boxes {
    set gap [expr {[$east xMin] - [$west xMax]}]
    set bottom [expr {max([$west yMin], [$east yMin])}]
    set top [expr {min([$west yMax], [$east yMax])}]
    if {$gap > 0 && $gap < 2 * $strip_width * $dbu && $top > $bottom} {
      odb::dbBlockage_create $block [expr {[$west xMax] + $end_cap}] $bottom [expr {[$east xMin] - $end_cap}] $top
      incr keepouts
    }
  }
  if {[$west xMin] < 2 * $strip_width * $dbu} {
    odb::dbBlockage_create $block [expr {[$west xMin] - $pin_keepout}] [$west yMin] [expr {[$west xMin] - $end_cap}] \
      [$west yMax]
    incr keepouts
  }
  if {$die_right - [$west xMax] < 2 * $strip_width * $dbu} {
    odb::dbBlockage_create $block [expr {[$west xMax] + $end_cap}] [$west yMin] [expr {[$west xMax] + $pin_keepout}] \
      [$west yMax]
    incr keepouts
  }
}
puts "keep-outs beside the tiles: $keepouts"

# Row ends far from the grid
# Each rail reaches a row's cells from the M5 straps that cross the row, a
# strap of each rail every 5.4 um, so that no cell stands more than 2.7 um
# along a rail from a strap of that rail. A strap stands over the row only
# if it lies wholly inside the row's span, since the rail vias sit where a
# strap crosses the rails. Where a row ends beside an SRAM, the last strap
# of one rail may lie beyond the row's end: in the channel between the
# coordinate and match SRAM stacks the rows end at x = 151.632 um, at the
# edge of a VDD strap that has no via there, and their cells at the east end
# stood 5.4 um from the nearest VDD strap. On the sixth layout they dropped
# most on VDD, 1.5049% at (151.2, 287.8 um), against 1.1% 2.7 um further
# west. The part of each row more than 2.7 um beyond the last strap of
# either rail over it takes no cells.
set m5 [[ord::get_db_tech] findLayer M5]
set m5_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m5} continue
      lappend m5_straps [list $net [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fixed_cells {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
# The parts of [x0, x1] in the row at y that no fixed cell covers, as a flat
# list of bounds
proc free_pieces {x0 x1 y} {
  global fixed_cells
  set pieces [list $x0 $x1]
  if {![dict exists $fixed_cells $y]} {
    return $pieces
  }
  foreach cell [dict get $fixed_cells $y] {
    lassign $cell cell_x0 cell_x1
    set next {}
    foreach {low high} $pieces {
      if {$cell_x1 <= $low || $cell_x0 >= $high} {
        lappend next $low $high
        continue
      }
      if {$cell_x0 > $low} {
        lappend next $low $cell_x0
      }
      if {$cell_x1 < $high} {
        lappend next $cell_x1 $high
      }
    }
    set pieces $next
  }
  return $pieces
}
set reach [expr {round($m5_pitch / 2 * $dbu)}]
set row_end_blocks 0
set row_end_area 0.0
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set low $row_x0
  set high $row_x1
  foreach net {VDD VSS} {
    set first ""
    set last ""
    foreach strap $m5_straps {
      lassign $strap other x0 y0 x1 y1
      if {$other ne $net || $x0 < $row_x0 || $x1 > $row_x1 || $y0 >= [$box yMax] || $y1 <= [$box yMin]} continue
      set centre [expr {($x0 + $x1) / 2}]
      if {$first eq "" || $centre < $first} { set first $centre }
      if {$last eq "" || $centre > $last} { set last $centre }
    }
    if {$first eq ""} {
      error "row [$row getName] has no $net M5 strap over it"
    }
    set low [expr {max($low, $first - $reach)}]
    set high [expr {min($high, $last + $reach)}]
  }
  set low [expr {$row_x0 + (($low - $row_x0) / $site_width) * $site_width}]
  set high [expr {$row_x0 + (($high - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
  # The end caps and taps in the row stay outside the keep-outs.
  set pieces {}
  foreach {x0 x1} [list $row_x0 $low $high $row_x1] {
    if {$x1 - $x0 < $site_width} continue
    set pieces [concat $pieces [free_pieces $x0 $x1 [$box yMin]]]
  }
  foreach {x0 x1} $pieces {
    if {$x1 - $x0 < $site_width} continue
    lappend row_ends [list $x0 $x1 [$box yMin] [$box yMax]]
  }
}
# Row ends of one width above each other become one keep-out.
set merged_ends {}
foreach end [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $row_ends]]] {
  lassign $end x0 x1 y0 y1
  if {[llength $merged_ends]} {
    lassign [lindex $merged_ends end] last_x0 last_x1 last_y0 last_y1
    if {$last_x0 == $x0 && $last_x1 == $x1 && $last_y1 == $y0} {
      lset merged_ends end 3 $y1
      continue
    }
  }
  lappend merged_ends $end
}
foreach end $merged_ends {
  lassign $end x0 x1 y0 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  incr row_end_blocks
  set row_end_area [expr {$row_end_area + ($x1 - $x0) * double($y1 - $y0) / $dbu / $dbu}]
}
puts [format "row ends beyond the grid: %d keep-outs, %.1f um2" $row_end_blocks $row_end_area]

# Scan chains, stitched once the flops have their rough places
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1
source flow/furlong/scan_stitch.tcl

# Synthesis leaves one tie cell of each kind for the whole top, so each load
# gets its own next to it.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 1 [get_lib_pins */$tie]
}

# Port buffers
buffer_ports -inputs -outputs

# Pixel bus repeaters
# A pixel segment crosses two tiles, about 240 um of M7. Driven by the SoC's
# driver, it gave 448 ps of slew at stage 1's input buffers at SS against the
# cells' 320, and driven by a BUFx2 output buffer after stage 3, 1,254 ps at
# the port and 76 ps of negative setup slack on the routed top. Each bit therefore gets a
# repeater in the channel between the two tile rows that it crosses, at its
# own x, so that it stays on its track. Four rows of slots keep neighbouring
# repeaters apart.
set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc add_pixel_repeaters {pattern side} {
  global block dbu macro_halo repeater_master site_width
  set middle [expr {[[$block getDieArea] yMax] / 2}]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "furlong_tile"} continue
    set box [$inst getBBox]
    if {$side eq "north" && [$box yMin] > $middle} {
      dict set edges [$box yMin] [$box yMax]
    } elseif {$side eq "south" && [$box yMax] < $middle} {
      dict set edges [$box yMax] [$box yMin]
    }
  }
  # The channel lies between the inner row's outer edge and the outer row.
  set rows [lsort -integer [dict keys $edges]]
  if {$side eq "north"} {
    set channel_low [dict get $edges [lindex $rows 0]]
    set channel_high [lindex $rows 1]
  } else {
    set channel_low [lindex $rows 0]
    set channel_high [dict get $edges [lindex $rows 1]]
  }
  set channel_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $channel_low + $macro_halo * $dbu && [$box yMax] <= $channel_high - $macro_halo * $dbu} {
      lappend channel_rows [$box yMin]
    }
  }
  set channel_rows [lrange [lsort -integer -unique $channel_rows] 0 3]
  if {[llength $channel_rows] < 4} {
    error "pixel repeaters: the $side channel has [llength $channel_rows] free rows"
  }

  set ports {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend ports [list [$box xCenter] $bterm]
    }
  }
  set slot 0
  foreach entry [lsort -integer -index 0 $ports] {
    lassign $entry x bterm
    set net [$bterm getNet]
    set name pixel_repeater_${side}_$slot
    set repeater [odb::dbInst_create $block $repeater_master $name]
    set x [expr {($x - [$repeater_master getWidth] / 2) / $site_width * $site_width}]
    $repeater setLocation $x [lindex $channel_rows [expr {$slot % 4}]]
    $repeater setPlacementStatus LOCKED
    set inner [odb::dbNet_create $block ${name}_net]
    # The port keeps its net, and the cells of the bus move to the new one.
    # An output buffer becomes a BUFx4 as well, since it drives half the
    # segment and its net is left alone by repair.
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] swapMaster $repeater_master
      }
    }
    if {$side eq "north"} {
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $inner
    } else {
      [$repeater findITerm A] connect $inner
      [$repeater findITerm Y] connect $net
    }
    $inner setDoNotTouch 1
    incr slot
  }
  puts "pixel repeaters: $slot in the $side channel"
}
add_pixel_repeaters pixel_in_* north
add_pixel_repeaters pixel_out_* south

# A pixel segment must run straight on M7 from its pin to its port buffer,
# since nothing but M7 is free over the tiles. A repeater would be legalized
# into a channel beside the column, so the segments are never buffered.
foreach bterm [$block getBTerms] {
  if {[string match pixel_* [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# The pixel bus buffers belong to their stage flops: the input buffer ahead of
# stage 1, the output buffer after stage 3. They and the flops stay put while
# the rest is placed.
proc pixel_partner {buffer} {
  set seen [list $buffer]
  set front [list $buffer]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour in $seen} continue
          if {[[$neighbour getMaster] isSequential]} {
            return $neighbour
          }
          lappend seen $neighbour
          lappend next $neighbour
        }
      }
    }
    set front $next
  }
  return ""
}

foreach bterm [$block getBTerms] {
  if {![string match pixel_* [$bterm getName]]} continue
  # Past the channel repeater to the net of the port buffer
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set repeater [$iterm getInst]
    if {[string match pixel_repeater_* [$repeater getName]]} {
      set other [expr {[[$iterm getMTerm] getName] eq "A" ? "Y" : "A"}]
      set net [[$repeater findITerm $other] getNet]
    }
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[string match pixel_repeater_* [$buffer getName]]} continue
    set flop [pixel_partner $buffer]
    if {$flop eq ""} {
      error "pixel buffer [$buffer getName] reaches no stage flop"
    }
    set location [$flop getLocation]
    set offset [[$flop getMaster] getWidth]
    $buffer setOrient [$flop getOrient]
    $buffer setLocation [expr {[lindex $location 0] + $offset}] [lindex $location 1]
    $buffer setPlacementStatus LOCKED
  }
}

# Global placement with the pins where the cells want them
source flow/furlong/pins.tcl
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven -routability_driven

# Band registers
# The placer pulls the result collector's input registers towards the tile
# pins, up to 200 um into the channels and strips, and the register tree then
# spreads over the whole die. Every register of the top is moved back to the
# nearest row of the band and legalized with the rest below.
set band_bottom 0
set band_top [$block getDieArea]
set band_top [$band_top yMax]
set middle [expr {$band_top / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "furlong_tile"} continue
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } elseif {[$box yMin] > $middle} {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  set inside [expr {min(max($y, $band_bottom), $band_top - $height)}]
  if {$inside != $y} {
    $inst setLocation $x $inside
    incr moved
  }
}
puts "band registers: $moved moved into the band"

# Scan chains again, on the registers' places from the full placement
set scan_restitch 1
source flow/furlong/scan_stitch.tcl

# Repair
# Case analysis holds scan_en, which hides its fanout from repair_design, so
# the enable is freed while the design is repaired.
# The 10% margins leave room for the routed wires.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Legalization
# The pixel flops and buffers are legalized with the rest from here on. The
# taps stay locked.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -global -left 0 -right 0
# Repair buffers on long wires can land over a macro, far from a free row,
# so they may move up to 100 um to a legal site.
detailed_placement -max_displacement {100 100}

# Setup repair
# A margin of 30 ps keeps the long pixel segments clear of the wiring that
# routing adds.
estimate_parasitics -placement
repair_timing -setup -setup_margin 30 -repair_tns 100
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
detailed_placement -max_displacement {100 100}
optimize_mirroring
check_placement -verbose

# Timing at SS, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build_dir/3_place.odb
