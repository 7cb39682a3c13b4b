# furlong clock tree: the register tree, the tiles and SRAMs hung on it, lockup latches, repair

source flow/furlong/settings.tcl
set_thread_count $threads

read_db $build_dir/3_place.odb
source flow/furlong/corners.tcl
source flow/furlong/reports.tcl
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $platform_dir/setRC.tcl
# The platform's clock wire estimate is for M2 and M3. The tree is routed on
# M4 and above, and M5 is close to its average.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Macro clock pins
# The tree builder would put the SRAMs and tiles on one macro tree of their
# own, far from their registers' arrival. They are taken off the clock net
# here and hung on the finished register tree below.
set core_clock_net [[$block findBTerm core_clk] getNet]
set srams {}
set tiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $sram_masters} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  } elseif {$master eq "furlong_tile"} {
    lappend tiles $inst
    [$inst findITerm core_clk] disconnect
  }
}

# Tile tree
# The tile clock pins lie on four rows (the two channels and the band's two
# edges) at the four column centres. A hand-built H-tree reaches them from
# the port: a trunk to the band's centre, a split to its north and south
# edges, then along each edge to the column pairs and the columns. A column
# buffer drives the inner tile's leaf beside it and, on M7 across the inner
# tile, the outer tile's leaf in the channel. Each pin has a leaf of its own,
# so that the balancing below adds its delay ahead of a small load.
set tree_master [[ord::get_db] findMaster $clock_root_buffer]
proc tree_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::tree_master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set columns {}
set pin_rows {}
foreach tile $tiles {
  set box [[$tile findITerm core_clk] getBBox]
  lappend columns [expr {round([$box xCenter] / double($dbu))}]
  lappend pin_rows [expr {[$box yCenter] / double($dbu)}]
}
set columns [lsort -integer -unique $columns]
set die_middle [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
set inner_north 1e9
set inner_south 0
foreach y $pin_rows {
  if {$y > $die_middle} {
    set inner_north [expr {min($inner_north, $y)}]
  } else {
    set inner_south [expr {max($inner_south, $y)}]
  }
}
# The edge buffers sit in the free rows between the SRAMs and the tiles.
set edge_north [expr {$inner_north - 1.5}]
set edge_south [expr {$inner_south + 1.5}]
set centre_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2.0}]
set centre_y [expr {($inner_north + $inner_south) / 2.0}]
set pair_x [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2.0}] \
  [expr {([lindex $columns 2] + [lindex $columns 3]) / 2.0}]]

set tile_root [odb::dbInst_create $block $tree_master clock_tile_root]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMax] / double($dbu) + 2.0}]
set port_y [expr {[$port_box yMin] / double($dbu)}]
$tile_root setLocation [expr {round($port_x * $dbu)}] [expr {round($port_y * $dbu)}]
$tile_root setPlacementStatus PLACED
set net [odb::dbNet_create $block clock_tile]
$net setSigType CLOCK
[$tile_root findITerm Y] connect $net

# Trunk repeaters at most 100 um apart
set trunk [expr {abs($centre_x - $port_x) + abs($centre_y - $port_y)}]
set steps [expr {int(ceil($trunk / 100.0))}]
for {set step 1} {$step < $steps} {incr step} {
  set fraction [expr {double($step) / $steps}]
  set net [tree_buffer clock_tile_trunk_$step [expr {$port_x + $fraction * ($centre_x - $port_x)}] \
    [expr {$port_y + $fraction * ($centre_y - $port_y)}] $net]
}
set centre [tree_buffer clock_tile_centre $centre_x $centre_y $net]

foreach side {north south} edge_y [list $edge_north $edge_south] {
  set edge [tree_buffer clock_tile_$side $centre_x $edge_y $centre]
  foreach half {west east} x $pair_x index {0 2} {
    set pair [tree_buffer clock_tile_${side}_$half $x $edge_y $edge]
    foreach column_x [lrange $columns $index [expr {$index + 1}]] {
      set column [tree_buffer clock_tile_${side}_column_$column_x $column_x $edge_y $pair]
      # Leaves of this column's inner and outer tile
      foreach tile $tiles {
        set box [[$tile findITerm core_clk] getBBox]
        set pin_x [expr {[$box xCenter] / double($dbu)}]
        set pin_y [expr {[$box yCenter] / double($dbu)}]
        if {abs($pin_x - $column_x) > 1.0 || ($side eq "north") != ($pin_y > $die_middle)} continue
        set leaf_net [tree_buffer clock_tile_leaf_[$tile getId] $pin_x $pin_y $column]
        [$tile findITerm core_clk] connect $leaf_net
      }
    }
  }
}
foreach tile $tiles {
  if {[[$tile findITerm core_clk] getNet] eq "NULL"} {
    error "tile tree: [$tile getName] has no leaf"
  }
}

# Lockup latches
# A DLLx1 on the launching flop's clock passes the scan data half a cycle
# later, which covers the skew between branches in shift mode.
source flow/furlong/scan_lockup.tcl

# Trees
# The register tree is built alone. The builder would otherwise hang the
# tile tree's root on one of its leaves, and balance the registers against
# the tiles' insertion delay from their Liberty view, which the placed tile's
# view gets wrong. The tiles are balanced by hand below.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -repair_clock_nets -dont_use_dummy_load -no_insertion_delay
connect_pin [get_nets [$core_clock_net getName]] clock_tile_root/A
set_propagated_clock [all_clocks]

# Leaf buffers
# The builder puts a leaf buffer at the mean of its registers, so a few
# registers away from the rest got 87 ps of clock slew at TT against 60. Each
# leaf buffer moves to the middle of its registers' bounding box.
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set sinks [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getBBox] : [continue]}
  }]
  if {![llength $sinks]} continue
  set xs [lmap box $sinks {$box xCenter}]
  set ys [lmap box $sinks {$box yCenter}]
  set master [$inst getMaster]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$master getWidth] / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [$master getHeight] / 2}]
  $inst setLocation $x $y
}

# The tree's buffers are legalized before any arrival is measured, since
# leaves displaced from an SRAM's footprint came out 50 ps later.
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement

source flow/furlong/clock_edits.tcl

set ::clock_tree_built 1
set mean_slow [register_mean slow]
puts [format "register tree: mean arrival %.1f ps at SS, %.1f ps at FF" $mean_slow [register_mean fast]]

# SRAMs
# Each SRAM clock pin is hung on the tree net whose arrival is nearest to
# 50 ps ahead of the registers that drive its inputs, through a buffer of
# its own so that the leaf keeps its load. That covers the macros' 50 ps of
# input hold and gives the read capture the same time.
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lappend tree_nets [list [$output getNet] [get_pins [$inst getName]/Y] {*}[$inst getLocation]]
}

proc distance {inst x y} {
  lassign [$inst getLocation] left bottom
  set box [[$inst findITerm [expr {[[$inst getMaster] getName] eq "furlong_tile" ? "core_clk" : "clk"}]] getBBox]
  return [expr {(abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / double($::dbu)}]
}

# The tree net whose arrival plus the buffer's delay comes nearest the target
proc sram_tap {sram target delay} {
  set best ""
  foreach candidate $::tree_nets {
    lassign $candidate net driver x y
    set reach [distance $sram $x $y]
    if {$reach > 150} continue
    set time [arrival $driver slow]
    if {$time eq ""} continue
    set error [expr {abs($time + $delay - $target) + 0.1 * $reach}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $driver]
    }
  }
  return [lindex $best 1]
}

set sram_targets {}
foreach sram $srams {
  set name [$sram getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set launch {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] ne "CLK"} continue
      set time [arrival $pin slow]
      if {$time ne ""} {
        lappend launch $time
      }
    }
  }
  set target [expr {([tcl::mathop::+ {*}$launch] / [llength $launch]) - 50.0}]
  dict set sram_targets $sram $target
  set tap [sram_tap $sram $target $sram_buffer_delay]
  set box [[$sram findITerm clk] getBBox]
  add_delay_buffer clock_sram_[$sram getId] [get_nets -of_objects $tap] {} [$box xCenter] [$box yCenter]
  connect_pin [get_nets -of_objects [get_pins clock_sram_[$sram getId]/Y]] [get_pins $name/clk]
  puts [format "%s: %d launching registers, clock target %.1f ps" $name [llength $launch] $target]
}
estimate_parasitics -placement

# The buffer's real delay, with the SRAM's clock pin and wire, sets the
# next choice of tap, three times over.
for {set pass 0} {$pass < 3} {incr pass} {
  dict for {sram target} $sram_targets {
    set name [$sram getName]
    set buffer [get_pins clock_sram_[$sram getId]/A]
    set delay [expr {[tree_arrival [get_pins $name/clk] slow] - [arrival $buffer slow]}]
    set tap [sram_tap $sram $target $delay]
    set net [get_nets -of_objects $tap]
    if {$net ne [get_nets -of_objects $buffer]} {
      disconnect_pin [get_nets -of_objects $buffer] $buffer
      connect_pin $net $buffer
    }
    estimate_parasitics -placement
    puts [format "%s: buffer and wire %.1f ps, on %s, pin at %.1f ps against %.1f" $name $delay \
      [get_full_name $tap] [tree_arrival [get_pins $name/clk] slow] $target]
  }
}

# Tiles
# The tile's own tree takes its mean insertion delay from the clock pin to
# its registers, so the pin must arrive that much ahead of the top's mean.
# The tile tree is slowed tile by tile where a pin arrives early, and the
# register tree as a whole where the tiles are late.
set insertion [tile_insertion $tile_reports]
puts [format "tile insertion delay: %.1f ps at SS, %.1f ps at FF" {*}$insertion]
set insertion_slow [lindex $insertion 0]
proc tile_lateness {tiles} {
  set worst -1e9
  set mean [register_mean slow]
  foreach tile $tiles {
    set late [expr {[tree_arrival [get_pins [$tile getName]/core_clk] slow] + $::insertion_slow - $mean}]
    set worst [expr {max($worst, $late)}]
  }
  return $worst
}

# The register tree is slowed at the net where the tile tree branches off.
set delay_count 0
set toward [get_pins clock_tile_root/A]
set delay_loads {}
while {![llength $delay_loads]} {
  set delay_net [get_nets -of_objects $toward]
  foreach pin [get_pins -of_objects $delay_net -filter "direction == input"] {
    if {$pin ne $toward} {
      lappend delay_loads $pin
    }
  }
  set driver [get_pins -of_objects $delay_net -filter "direction == output"]
  if {$driver eq ""} break
  set toward [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
}
# One buffer is timed first, and the rest of the chain is added from its
# delay before the lateness is measured again.
set late [tile_lateness $tiles]
set step 0.0
while {$late > 5.0 && $delay_count < 60} {
  set count [expr {$step > 0 ? max(1, int($late / $step)) : 1}]
  set before $late
  for {set index 0} {$index < $count} {incr index} {
    set box [[$block findBTerm core_clk] getBBox]
    set delay_net [add_delay_buffer clock_delay_$delay_count $delay_net $delay_loads \
      [expr {[$box xMax] + 4 * $dbu}] [$box yMin]]
    incr delay_count
  }
  estimate_parasitics -placement
  set late [tile_lateness $tiles]
  set step [expr {($before - $late) / $count}]
  puts [format "register tree: %d delay buffers, tiles late by at most %.1f ps" $delay_count $late]
}
puts [format "register tree delayed by %d buffers, tiles late by at most %.1f ps" $delay_count $late]

# Early tiles get a chain of delay buffers ahead of their leaf buffer, sized
# from the register tree's delay buffer, then corrected once.
set step [expr {$step > 0 ? $step : 24.0}]
for {set pass 0} {$pass < 2} {incr pass} {
  balance_tile_pins $tiles $insertion_slow $step $pass
  estimate_parasitics -placement
}
report_tile_pins $tiles

# Port registers
# The registers behind desc_*, homography_* and pixel_* must stay within
# 30 ps of the mean arrival. Those at the east end of the band come late off
# the long branches there.
for {set pass 0} {$pass < 2} {incr pass} {
  balance_port_registers cts_$pass
  estimate_parasitics -placement
}

# Timing with the tree
# Port budgets now count from the registers' mean arrival, so the SDC is read
# again.
read_sdc $func_sdc
estimate_parasitics -placement
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement

# Repair
# Hold at both corners with a margin for routing, then setup again, since
# hold buffers sit on paths that setup also uses.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100
# Every port input has a hold budget of 0 ps at the mean arrival, against
# about 45 ps of derate on the tree at FF. The port input registers, the
# stream source and the descriptor read registers, whose clocks routing makes
# later than estimated, get 20 ps more hold margin than the rest during the
# repair. A pin's own uncertainty replaces the clock's 8 ps, so their clock
# pins get 28 ps. A 30 ps margin on every register took 13,782 buffers.
set late_registers [late_registers]
set late_clock_pins {}
foreach cell $late_registers {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend late_clock_pins $pin
    }
  }
}
puts "hold repair: [llength $late_clock_pins] registers with 20 ps more margin"
set_clock_uncertainty -hold 28 $late_clock_pins
report_checks -path_delay min -corner fast -to $late_registers -format full_clock_expanded -digits 1 \
  > $build_dir/reports/4_cts_late_hold.rpt
set cells_before [llength [get_cells *]]
repair_timing -hold -hold_margin 15 -max_buffer_percent 25
set hold_buffers [expr {[llength [get_cells *]] - $cells_before}]
unset_clock_uncertainty -hold $late_clock_pins
repair_timing -setup -setup_margin 20 -repair_tns 100
if {[catch {detailed_placement -max_displacement {100 100}} message]} {
  write_db $build_dir/4_cts_unplaced.odb
  error $message
}
check_placement -verbose
puts "hold repair: $hold_buffers buffers"

estimate_parasitics -placement
stage_reports 4_cts

write_db $build_dir/4_cts.odb
