# furlong floorplan: outline, tile arrays, band macros, pixel pipe, pins, taps

source flow/furlong/settings.tcl
set_thread_count $threads

# Libraries and netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_lef $tile_lef
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_liberty $tile_lib_ss
read_verilog $netlist
link_design furlong
read_sdc $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops in place of plain ones; the chains are stitched after placement
source flow/common/scan_swap.tcl

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Round up to a multiple of step (dbu)
proc snap_up {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}

proc masters_instances {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set site_width [$site_master getWidth]
set row_height [$site_master getHeight]

set tile_master [$db findMaster furlong_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
puts "furlong_tile abstract: [microns $tile_width] x [microns $tile_height] um"

set sram_height 0
foreach master $sram_masters {
  set sram_height [expr {max($sram_height, [[$db findMaster $master] getHeight])}]
}

# Track patterns
# The tracks do not depend on the outline, so a first floorplan of any size
# gives their origins and pitches.
initialize_floorplan -site $site -die_area {0 0 1000 1000} -core_area {0 0 1000 1000}
source $platform_dir/openRoad/make_tracks.tcl
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set track([$layer getName]) [list [$layer getDirection] $origin $step]
}

# Lowest corner at or above (x, y) that puts a macro's signal pins on their
# routing tracks in this orientation. Mirrored copies need their own offsets.
# Where no corner serves every layer on an axis (M4 and M6 pins of a copy
# flipped about the x axis, for example), the layer with the most pins wins and
# the others are reported.
proc on_track {master orient x y} {
  global track
  set width [$master getWidth]
  set height [$master getHeight]
  set rules {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {![info exists track($layer)]} continue
        if {[dict exists $rules $layer]} {
          dict set rules $layer pins [expr {[dict get $rules $layer pins] + 1}]
          continue
        }
        lassign $track($layer) direction origin step
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$orient in {MY R180}} {
          set centre_x [expr {$width - $centre_x}]
        }
        if {$orient in {MX R180}} {
          set centre_y [expr {$height - $centre_y}]
        }
        set axis [expr {$direction eq "HORIZONTAL" ? "y" : "x"}]
        set centre [expr {$axis eq "y" ? $centre_y : $centre_x}]
        dict set rules $layer [dict create axis $axis centre $centre origin $origin step $step pins 1]
      }
    }
  }
  set corner [dict create x $x y $y]
  foreach axis {x y} {
    set layers [lsort -decreasing -command [list apply {{rules a b} {
      expr {[dict get $rules $a pins] - [dict get $rules $b pins]}}} $rules] \
      [dict keys [dict filter $rules script {layer rule} {expr {[dict get $rule axis] eq $axis}}]]]
    for {set kept [llength $layers]} {$kept > 0} {incr kept -1} {
      for {set shift 0} {$shift < 1000} {incr shift} {
        set fits 1
        foreach layer [lrange $layers 0 [expr {$kept - 1}]] {
          dict with rules $layer {
            if {([dict get $corner $axis] + $shift + $centre - $origin) % $step != 0} {
              set fits 0
            }
          }
        }
        if {$fits} break
      }
      if {$fits} break
    }
    if {$kept < [llength $layers]} {
      puts "WARNING: [$master getName] $orient: pins on [lrange $layers $kept end] stay off their tracks"
    }
    if {[llength $layers]} {
      dict incr corner $axis $shift
    }
  }
  return [list [dict get $corner x] [dict get $corner y]]
}

# Tile order from the tie cells on tile_index
proc tile_index {inst} {
  set index 0
  for {set bit 3} {$bit >= 0} {incr bit -1} {
    set net [[$inst findITerm "tile_index\[$bit\]"] getNet]
    set value ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        switch -glob [[[$iterm getInst] getMaster] getName] {
          TIEHI* { set value 1 }
          TIELO* { set value 0 }
        }
      }
    }
    if {$value eq ""} {
      error "tile_index\[$bit\] of [$inst getName] is not tied by a tie cell"
    }
    set index [expr {2 * $index + $value}]
  }
  return $index
}

set tiles [masters_instances furlong_tile]
if {[llength $tiles] != 16} {
  error "expected 16 furlong_tile instances, found [llength $tiles]"
}
foreach inst $tiles {
  set tile([tile_index $inst]) $inst
}
if {[array size tile] != 16} {
  error "tile_index values are not unique"
}

# Each chain must run tile to tile in index order
for {set index 1} {$index < 16} {incr index} {
  if {$index == 8} continue
  set upstream [[$tile([expr {$index - 1}]) findITerm "stream_out_data\[0\]"] getNet]
  set downstream [[$tile($index) findITerm "stream_in_data\[0\]"] getNet]
  if {$upstream ne $downstream} {
    error "tile $index does not take its stream from tile [expr {$index - 1}]"
  }
}

# Tile positions
# A chain runs west along the inner row from the east end, turns in the west
# strip and runs east along the outer row. Rows are mirrored so that stream
# and result pins meet across every channel, and the south array mirrors the
# north one about the band. Columns are a tile and a channel apart, rows a
# tile and a channel, and the band sits between the inner rows.
set channel [dbu $tile_channel]
set strip [snap_up [dbu $strip_width] $site_width]
set band_height [snap_up [expr {$sram_height + 2 * [dbu $band_margin]}] $row_height]

set row_y {}
set y $row_height
foreach orient {MX R180 MY R0} {
  if {$orient eq "MY"} {
    set y [snap_up [expr {$y - $channel + $band_height}] $row_height]
  }
  set y [lindex [on_track $tile_master $orient $strip $y] 1]
  lappend row_y $orient $y
  set y [snap_up [expr {$y + $tile_height + $channel}] $row_height]
}
set band_bottom [expr {[dict get $row_y R180] + $tile_height}]
set band_top [dict get $row_y MY]
set die_height [expr {[snap_up [expr {[dict get $row_y R0] + $tile_height}] $row_height] + $row_height}]

set die_width 0
foreach {first inner outer} {0 MY R0 8 R180 MX} {
  set x $strip
  for {set column 0} {$column < 4} {incr column} {
    set right 0
    foreach orient [list $inner $outer] step [list [expr {$first + 3 - $column}] [expr {$first + 4 + $column}]] {
      set location($step) [concat [on_track $tile_master $orient $x [dict get $row_y $orient]] $orient]
      set right [expr {max($right, [lindex $location($step) 0] + $tile_width)}]
    }
    set x [snap_up [expr {$right + $channel}] $site_width]
  }
  set die_width [expr {max($die_width, [snap_up [expr {$right + $strip}] $site_width])}]
}
puts [format "die %.3f x %.3f um, band %.3f to %.3f um" [microns $die_width] [microns $die_height] \
  [microns $band_bottom] [microns $band_top]]

# Outline
# Rows stop one row short of the north and south edges, so that the edge rails
# lie inside the die and take vias. The outer tile rows sit on the core edge.
initialize_floorplan -site $site \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list 0 [microns $row_height] [microns $die_width] [microns [expr {$die_height - $row_height}]]]
source $platform_dir/openRoad/make_tracks.tcl

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

for {set index 0} {$index < 16} {incr index} {
  place_fixed $tile($index) {*}$location($index)
}

# Band macros
# The pixel column stays free of macros at the centre of the band. SRAMs are
# centred in the band height.
set column_west [snap_up [expr {($die_width - [dbu $pixel_column_width]) / 2}] $site_width]
set column_east [expr {$column_west + [dbu $pixel_column_width]}]
set sram_y [snap_up [expr {$band_bottom + ($band_height - $sram_height) / 2}] $row_height]

# Descriptor SRAMs in two mirrored pairs east of the column
# A pair holds one keypoint parity of both banks, so that the bank select of a
# reference word is made inside its channel and only 256 bits a pair cross the
# other SRAMs on their way to the stream source.
set wide [[$db findMaster fakeram7_256x256] getWidth]
set descriptors [masters_instances fakeram7_256x256]
set by_parity [lsort -command {apply {{a b} {
  regexp {parity\[(\d+)\]|_(even|odd)} [$a getName] -> first even_a
  regexp {parity\[(\d+)\]|_(even|odd)} [$b getName] -> second even_b
  string compare "$first$even_a" "$second$even_b"
}}} $descriptors]
if {[llength [lsort -unique [lmap inst $descriptors {regexp -inline {parity\[\d+\]|_even|_odd} [$inst getName]}]]] == 2} {
  set descriptors $by_parity
}
set x $column_east
foreach {west east} $descriptors {
  place_fixed $west {*}[on_track [$west getMaster] MY $x $sram_y] MY
  set x [snap_up [expr {[lindex [$west getLocation] 0] + $wide + [dbu $sram_channel]}] $site_width]
  place_fixed $east {*}[on_track [$east getMaster] R0 $x $sram_y] R0
  set x [snap_up [expr {[lindex [$east getLocation] 0] + $wide + [dbu $sram_gap]}] $site_width]
}
if {$x > $die_width - $strip} {
  error "descriptor SRAMs end at [microns $x] um, in the east strip"
}

# Coordinate and result SRAMs stacked in a mirrored pair, the correspondence
# SRAM facing the column
# The two SRAMs of a stack stand two rows apart. Their first pin lies 48 nm
# above the SRAM's lower edge, and with the stacks abutting, the router's
# wires to it came within the M4 spacing of the SRAM below (the sixth
# layout's 2 violations at y = 288.2 um).
set narrow [[$db findMaster fakeram_256x64] getWidth]
set short [expr {[[$db findMaster fakeram_256x64] getHeight] + 2 * $row_height}]
set coordinates {}
set results {}
foreach inst [masters_instances fakeram_256x64] {
  if {[string match -nocase *coord* [$inst getName]]} {
    lappend coordinates $inst
  } else {
    lappend results $inst
  }
}
if {[llength $coordinates] != 2} {
  set both [concat $coordinates $results]
  set coordinates [lrange $both 0 1]
  set results [lrange $both 2 3]
}
set x [expr {(($column_west - [dbu $sram_channel] - $narrow) / $site_width) * $site_width}]
set correspondence [lindex [masters_instances fakeram_256x128] 0]
place_fixed $correspondence {*}[on_track [$correspondence getMaster] MY $x $sram_y] MY
set x [expr {(($x - [dbu $sram_gap] - $narrow) / $site_width) * $site_width}]
foreach inst $results offset [list 0 $short] {
  place_fixed $inst {*}[on_track [$inst getMaster] R0 $x [expr {$sram_y + $offset}]] R0
}
set x [expr {(($x - [dbu $sram_channel] - $narrow) / $site_width) * $site_width}]
foreach inst $coordinates offset [list 0 $short] {
  place_fixed $inst {*}[on_track [$inst getMaster] MY $x [expr {$sram_y + $offset}]] MY
}

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pixel pipe and the other pins
source flow/furlong/pixel_pipe.tcl
source flow/furlong/pins.tcl

write_db $build_dir/2_floorplan.odb
