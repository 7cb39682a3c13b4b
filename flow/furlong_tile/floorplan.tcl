# furlong_tile floorplan: outline, rows, scan flops, taps, power grid and pins

set build $::env(BUILD_DIR)
source flow/common/asap7.tcl
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design furlong_tile
read_sdc flow/furlong_tile/flow.sdc

# Scan flops
source flow/common/scan_swap.tcl

# Outline
# The core holds, at 58% utilization, the cell area expected after clock tree
# and repair: the scan netlist, a BUFx2 at every port, and 6% more for the
# tree, hold repair on the chain inputs and routing repair. The core keeps the
# plan's aspect ratio of 1.07 (height over width), and a 1.08 um margin all
# round keeps the pins off the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
set port_buffers [expr {[llength [$block getBTerms]] * $buffer_area}]
set final_area [expr {($cell_area + $port_buffers) * 1.06}]
set core_area [expr {$final_area / 0.58}]

set site_width 0.054
set row_height 0.27
set margin 1.08
set rows [expr {int(ceil(sqrt($core_area * 1.07) / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "Outline: scan netlist %.0f um2, port buffers %.0f um2, final %.0f um2, core %d sites x %d rows (%.2f x %.2f um)" \
  $cell_area $port_buffers $final_area $sites $rows $core_width $core_height]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# Power grid
source flow/furlong_tile/pdn.tcl

# Pins
# Stream and result pins sit on the west and east edges, each bit at the same
# height on both, so that a tile meets its mirrored neighbour pin for pin. All
# of them use M4, because a tile flipped about the x axis keeps only one
# horizontal layer's pins on the routing tracks. The stream goes west to
# east, and the result chain east to west above it.
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc bits {name} {
  lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    if {![string match "$name\\\[*" [$bterm getName]]} continue
    $bterm getName
  }]
}

proc place_edge_pair {west east layer length heights} {
  set die_width [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach west_pin $west east_pin $east y $heights {
    place_pin -pin_name $west_pin -layer $layer -location [list [expr {$length / 2}] $y] \
      -pin_size [list $length $width]
    place_pin -pin_name $east_pin -layer $layer -location [list [expr {$die_width - $length / 2}] $y] \
      -pin_size [list $length $width]
  }
}

set west [concat [bits stream_in_header] [bits stream_in_data] [bits stream_in_query] \
  [bits result_out_header] [bits result_out_data]]
set east [concat [bits stream_out_header] [bits stream_out_data] [bits stream_out_query] \
  [bits result_in_header] [bits result_in_data]]
set m4_pitch 0.048
set m4_offset 0.012
set first [expr {int(ceil(($core_bottom - $m4_offset) / $m4_pitch))}]
set tracks [expr {int(($core_top - $m4_offset) / $m4_pitch) - $first}]
set step [expr {double($tracks) / [llength $west]}]
set heights {}
for {set i 0} {$i < [llength $west]} {incr i} {
  lappend heights [expr {$m4_offset + ($first + int(($i + 0.5) * $step)) * $m4_pitch}]
}
place_edge_pair $west $east M4 0.24 $heights

# Clock, reset, tile index and scan on the south edge, M5, around the centre
# with the clock in the middle
set south [concat [bits scan_in] [bits tile_index] core_rst_n core_clk scan_en [bits scan_out]]
set m5_pitch 0.048
set m5_offset 0.012
set spacing 1.008
set centre [lsearch -exact $south core_clk]
for {set i 0} {$i < [llength $south]} {incr i} {
  set x [expr {$die_width / 2 + ($i - $centre) * $spacing}]
  set x [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
  place_pin -pin_name [lindex $south $i] -layer M5 -location [list $x 0.12] -pin_size {0.024 0.24}
}

# Checks and results
set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "floorplan: unplaced pins: $unplaced"
}
report_design_area
write_db $build/2_floorplan.odb
