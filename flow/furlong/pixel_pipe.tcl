# furlong pixel pipe: its pins on free M7 tracks and its three stages under them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {round($macro_halo * $dbu)}]

# Band between the tile arrays
set band_south [$die yMin]
set band_north [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "furlong_tile"} continue
  set box [$inst getBBox]
  if {[$box yMax] < [$die yMax] / 2} {
    set band_south [expr {max($band_south, [$box yMax])}]
  } else {
    set band_north [expr {min($band_north, [$box yMin])}]
  }
}

# Stage flops, found from the ports
proc data_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# The flop whose D this net reaches through buffers and inverters
proc flop_after {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[single_input $inst] ne ""} {
        set next [[data_output $inst] getNet]
      }
    }
    set net $next
  }
  return ""
}

# The flop that drives this net through buffers and inverters
proc flop_before {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set input [single_input $driver]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc pixel_bits {direction} {
  set bits [list pixel_${direction}_valid]
  for {set bit 0} {$bit < 512} {incr bit} {
    lappend bits "pixel_${direction}_data\[$bit\]"
  }
  return $bits
}

set stage1 {}
set stage2 {}
set stage3 {}
foreach input [pixel_bits in] output [pixel_bits out] {
  set first [flop_after [[$block findBTerm $input] getNet]]
  set last [flop_before [[$block findBTerm $output] getNet]]
  if {$first eq "" || $last eq ""} {
    error "no pixel pipe flop at $input or $output"
  }
  set middle [flop_after [[data_output $first] getNet]]
  if {$middle eq "" || [flop_after [[data_output $middle] getNet]] ne $last} {
    error "pixel pipe from $input to $output is not three flops"
  }
  lappend stage1 $first
  lappend stage2 $middle
  lappend stage3 $last
}

# Free M7 tracks
# The bus crosses the tile arrays on M7, where no horizontal layer is free, so
# each bit must run straight from its pin to its flops. A power strap on M7
# outside the band therefore blocks its tracks, with a wire's width and
# spacing on each side. In the band the bus can step aside. Before the power
# grid exists every track is free.
# The space that a strap needs comes from the layer's spacing table at the
# strap's width: on M7 a wire wider than 33 nm needs 72 nm, against 32 nm for
# a minimum wire. With the minimum alone, pixel_in_data[227] stood 64 nm from
# a VSS M7 piece (0.544 um wide) in the channel between the north tile rows;
# the router left the track over tile 5 and shorted it to the tile and to
# VSS (the sixth layout's one LVS short).
set layer [[ord::get_db_tech] findLayer $io_ver_layer]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] origin count step
set blocked {}
foreach net {VDD VSS} {
  set net [$block findNet $net]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      if {[$wire yMin] >= $band_south && [$wire yMax] <= $band_north} continue
      set clearance [expr {[$layer getWidth] / 2 + \
        [$layer getSpacing [expr {[$wire xMax] - [$wire xMin]}] [expr {[$wire yMax] - [$wire yMin]}]]}]
      lappend blocked [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
    }
  }
}
set merged {}
foreach interval [lsort -integer -index 0 $blocked] {
  lassign $interval low high
  if {[llength $merged] && $low <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
  } else {
    lappend merged $interval
  }
}

# The bus takes every other free track, 513 of them centred on the die
set picks {}
set last ""
set next 0
for {set index 0} {$index < $count} {incr index} {
  set x [expr {$origin + $index * $step}]
  while {$next < [llength $merged] && [lindex $merged $next 1] < $x} {
    incr next
  }
  if {$next < [llength $merged] && $x >= [lindex $merged $next 0]} continue
  if {$last ne "" && $x - $last < 2 * $step} continue
  lappend picks $x
  set last $x
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set nearest 0
foreach x $picks {
  if {$x >= $centre} break
  incr nearest
}
set first [expr {max(0, $nearest - 256)}]
set bus [lrange $picks $first [expr {$first + 512}]]
if {[llength $bus] != 513} {
  error "only [llength $bus] free $io_ver_layer tracks for the pixel bus"
}

# Pins
set pin_width [expr {double([$layer getWidth]) / $dbu}]
foreach input [pixel_bits in] output [pixel_bits out] x $bus {
  set pin_x [expr {double($x) / $dbu}]
  place_pin -pin_name $input -layer $io_ver_layer -location [list $pin_x [expr {double([$die yMax]) / $dbu}]] \
    -pin_size [list $pin_width 0.288] -force_to_die_boundary
  place_pin -pin_name $output -layer $io_ver_layer -location [list $pin_x [expr {double([$die yMin]) / $dbu}]] \
    -pin_size [list $pin_width 0.288] -force_to_die_boundary
}

# Stages
# Each stage is a block of slots across the bus, one flop and half as much
# again for its inverter and the port buffers. Bit i takes the slot column
# under its pin. Stage 1 sits at the north edge of the band, stage 2 in its
# middle and stage 3 at its south edge.
set flop_width [[[lindex $stage1 0] getMaster] getWidth]
set slot_width [expr {((3 * $flop_width / 2 + $site_width - 1) / $site_width) * $site_width}]
set bus_west [expr {(([lindex $bus 0] - $flop_width / 2) / $site_width) * $site_width}]
set slots [expr {([lindex $bus end] - $bus_west) / $slot_width + 1}]
set stage_rows 0
foreach x $bus {
  set slot [expr {min(($x - $bus_west) / $slot_width, $slots - 1)}]
  dict lappend columns $slot $x
  set stage_rows [expr {max($stage_rows, [llength [dict get $columns $slot]])}]
}
set stage_height [expr {$stage_rows * $row_height}]
set stage_bottoms [list \
  [expr {(($band_north - $halo) / $row_height) * $row_height - $stage_height}] \
  [expr {(($band_north + $band_south - $stage_height) / 2 / $row_height) * $row_height}] \
  [expr {(($band_south + $halo + $row_height - 1) / $row_height) * $row_height}]]

foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}
foreach stage [list $stage1 $stage2 $stage3] bottom $stage_bottoms {
  set filled [dict create]
  foreach inst $stage x $bus {
    set slot [expr {min(($x - $bus_west) / $slot_width, $slots - 1)}]
    dict incr filled $slot
    set y [expr {$bottom + ($stage_rows - [dict get $filled $slot]) * $row_height}]
    $inst setPlacementStatus PLACED
    $inst setOrient $row_orient($y)
    $inst setLocation [expr {$bus_west + $slot * $slot_width}] $y
    $inst setPlacementStatus LOCKED
  }
}
puts [format "pixel bus: %.3f to %.3f um, stages of %d slots by %d rows" \
  [expr {double([lindex $bus 0]) / $dbu}] [expr {double([lindex $bus end]) / $dbu}] $slots $stage_rows]
