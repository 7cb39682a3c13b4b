# furlong power grid: rails, straps to M7 and M9, M8 over the tiles' M6 pins

source flow/furlong/settings.tcl
set_thread_count $threads

read_db $build_dir/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Each rail has an M9 strap every 50 um, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset 10.0
# A second pair of M9 straps, without bumps, halves the run along M9 to the
# bumped ones. Wider straps instead left channels between the tiles that
# pdngen could not repair.
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset 22.5 -starts_with POWER
# Each strip beside the tiles holds one bumped M9 strap, VSS in the west and
# VDD in the east. The other rail reached the strip's cells only down M7 from
# the band, 12.9 mV at the west strip's north end against 10.5, so each strip
# gets a full strap of it, 6 um inside the bumped one.
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set east_bumped [expr {10.0 + 25 * int(($die_width - 10.0 - $m9_width) / 25)}]
set east_rail [expr {int(($east_bumped - 10.0) / 25) % 2 ? "VSS" : "VDD"}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset 4.0 -number_of_straps 1 \
  -nets VDD
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$east_bumped - 6.0}] \
  -number_of_straps 1 -nets $east_rail
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm of space, more than pdngen leaves by default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts need wider spacing than pdngen's default array.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAMs: M4 pin straps under the core M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

# Tiles
# Every M6 pin strap of a tile gets an M8 strap of its width right above it.
# M7 straps across them carry the stacked vias, so that the vias stand only at
# the crossings and M7 stays free between the straps for the pixel bus. The
# strap pattern is read from the abstract, once for upright rows and once for
# rows flipped about the x axis.
set tile_master [$db findMaster furlong_tile]
set tile_height [$tile_master getHeight]
set straps {}
foreach mterm [$tile_master getMTerms] {
  set net [$mterm getSigType]
  if {$net ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      lappend straps [list $net [$box yMin] [$box yMax]]
    }
  }
}
if {[llength $straps] < 4} {
  error "furlong_tile has [llength $straps] M6 supply straps, too few for a grid"
}

# Stripe settings of a tile's M6 straps: first net, offset, width, spacing,
# pitch. pdngen takes a macro grid's offset to the centre of the first strap.
proc strap_pattern {straps} {
  set straps [lsort -integer -index 1 $straps]
  lassign [lindex $straps 0] first bottom top
  set width [expr {$top - $bottom}]
  set spacing [expr {[lindex $straps 1 1] - $top}]
  set pitch [expr {[lindex $straps 2 1] - $bottom}]
  set index 0
  foreach strap $straps {
    lassign $strap net low high
    set pair [expr {$index / 2}]
    set expected [expr {$bottom + $pair * $pitch + ($index % 2) * ($width + $spacing)}]
    if {$high - $low != $width || $low != $expected || ($net eq $first) != ($index % 2 == 0)} {
      error "furlong_tile M6 straps are not a regular pattern at [expr {$low / $::dbu}] um"
    }
    incr index
  }
  return [list [expr {$first eq "POWER" ? "POWER" : "GROUND"}] [expr {($bottom + $width / 2.0) / $::dbu}] \
    [expr {double($width) / $::dbu}] [expr {double($spacing) / $::dbu}] [expr {double($pitch) / $::dbu}]]
}

set flipped {}
foreach strap $straps {
  lassign $strap net low high
  lappend flipped [list $net [expr {$tile_height - $high}] [expr {$tile_height - $low}]]
}

foreach name {tiles_upright tiles_flipped} orients {{R0 MY} {MX R180}} pattern [list $straps $flipped] {
  lassign [strap_pattern $pattern] first offset width spacing pitch
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells furlong_tile -orient $orients \
    -grid_over_boundary
  add_pdn_stripe -grid $name -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset 2.0
  add_pdn_stripe -grid $name -layer M8 -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -starts_with $first
  # The pin straps come in pairs 0.1 um apart, so the M8 straps above them
  # cannot be wider. At 0.288 um they carried most of the top's drop, so each
  # gap between pairs takes a wide M8 strap too, the rails in turn, which the
  # M7 straps join to the tile's pins.
  add_pdn_stripe -grid $name -layer M8 -width $m8_width -spacing [expr {$pitch - $m8_width}] \
    -pitch [expr {2 * $pitch}] -offset [expr {$offset + ($pitch + $width + $spacing) / 2}] -starts_with $first
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid $name -layers {M7 M8}
  # V8 cuts need wider spacing than pdngen's default array.
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch
}

pdngen

# M8 across the strips
# pdngen ends the core grid's M8 straps at the last M7 strap of their net
# inside a strip, short of the tile grid's M8 straps. On the third route the
# west strip's VDD reached the M8 mesh only down M7 from the band and dropped
# 11.5 mV at its north end. Each such gap of up to 20 um between two M8
# straps of one net that overlap in y is closed with M8, unless the new piece
# would come within 0.2 um of another M8 shape that it does not touch. The
# fourth layout checked only the other net's straps, and its pieces stood
# 19 nm from straps of their own net (74 markers of M8.S.1 in the sampled
# windows).
set m8 [[$db getTech] findLayer M8]
set m8_shapes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8} continue
      lappend m8_shapes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set max_gap [expr {20 * $dbu}]
set clearance [expr {round(0.2 * $dbu)}]
set bridges {}
foreach left $m8_shapes {
  lassign $left net left_x0 left_y0 left_x1 left_y1
  set nearest ""
  foreach right $m8_shapes {
    lassign $right other x0 y0 x1 y1
    if {$other ne $net || $x0 <= $left_x1 || $x0 - $left_x1 > $max_gap} continue
    if {min($y1, $left_y1) - max($y0, $left_y0) <= 0} continue
    if {$nearest eq "" || $x0 < [lindex $nearest 1]} {
      set nearest $right
    }
  }
  if {$nearest eq ""} continue
  set bridge [list $net $left_x1 $left_y0 [expr {[lindex $nearest 1] + min([lindex $nearest 3] - [lindex $nearest 1], $dbu)}] \
    $left_y1]
  lassign $bridge - bridge_x0 bridge_y0 bridge_x1 bridge_y1
  set blocked 0
  foreach shape [concat $m8_shapes $bridges] {
    if {$shape eq $left || $shape eq $nearest} continue
    lassign $shape other x0 y0 x1 y1
    set dx [expr {max($x0 - $bridge_x1, $bridge_x0 - $x1, 0)}]
    set dy [expr {max($y0 - $bridge_y1, $bridge_y0 - $y1, 0)}]
    if {$dx >= $clearance || $dy >= $clearance} continue
    # Only a shape of the same net that touches the new piece may stand closer.
    if {$other ne $net || $dx > 0 || $dy > 0} {
      set blocked 1
      break
    }
  }
  if {$blocked} continue
  lappend bridges $bridge
}
foreach bridge $bridges {
  lassign $bridge net x0 y0 x1 y1
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
}
puts "M8 bridges: [llength $bridges]"
if {![llength $bridges]} {
  error "no M8 strap was bridged to the tile grid"
}

# Every supply net must reach its pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/2_pdn.odb
