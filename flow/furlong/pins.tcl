# furlong pin sides by interface; the pixel bus pins are placed already

# The band lies between the north and south tile arrays
set die [$block getDieArea]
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
set band_range [format "%.3f-%.3f" [expr {double($band_south) / $dbu}] [expr {double($band_north) / $dbu}]]

# Descriptor-in and homography-out on the east edge, the register port,
# clocks, resets and scan on the west edge, all within the band
set east_pins {}
set west_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob $name {
    desc_* - homography_* { lappend east_pins $name }
    pixel_* { }
    default { lappend west_pins $name }
  }
}
set_io_pin_constraint -pin_names $east_pins -region right:$band_range
set_io_pin_constraint -pin_names $west_pins -region left:$band_range
place_pins -hor_layers $io_hor_layers -ver_layers $io_ver_layer -min_distance 2 -min_distance_in_tracks
