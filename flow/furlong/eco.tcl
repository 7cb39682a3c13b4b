# furlong ECO on the routed top: clock slew and skew, repair on extracted
# parasitics, and a new route of the whole top

source flow/furlong/settings.tcl
set_thread_count $threads

read_db $build_dir/5_2_route.odb
source flow/furlong/corners.tcl
source flow/furlong/reports.tcl
source flow/furlong/clock_edits.tcl
source flow/furlong/clock_estimate.tcl
source flow/furlong/extraction.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Extracted parasitics at both corners
# They are read ahead of the SDC, whose port delays count from the registers'
# mean clock arrival. Read the other way round, the mean came from unloaded
# clock nets and the descriptor inputs' hold looked 26 ps worse than at
# sign-off.
read_own_extraction $build_dir/5_3_eco_before.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
stage_reports 5_3_eco_before

# Cells before the edits
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Tile clock pins
# The global route stage balances the tile pins right after its clock
# edits, whose nets have no wires yet, and on its last routes the pins came
# 31 to 62 ps ahead of their target. Here they are balanced on the extracted
# tree, ahead of the clock edits below. The delay buffers stand at the tile
# pin, so their own nets are short.
set tiles [lmap cell [get_cells -filter "ref_name =~ furlong_tile*"] {sta::sta_to_db_inst $cell}]
set insertion_slow [lindex [tile_insertion $tile_reports] 0]
report_tile_pins $tiles
set buffer [get_full_name [lindex [get_cells clock_tile_delay_*] 0]]
set step [expr {[arrival [get_pins $buffer/Y] slow] - [arrival [get_pins $buffer/A] slow]}]
set clock_changes [balance_tile_pins $tiles $insertion_slow $step eco]
puts [format "tile pins: %d delay buffers added or removed, %.1f ps each" $clock_changes $step]
report_tile_pins $tiles

# Wire estimates (clock_estimate.tcl): every net on a clock buffer that this
# stage added, every net to which a clock buffer was moved, and after the
# repair below every signal net of a cell that the repair added. They replace
# the nets' sections of the extracted SPEF, which is read again with the SDC.
proc clock_buffer_inputs {} {
  set inputs {}
  foreach inst [$::block getInsts] {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
    dict set inputs [$inst getName] [[$input getNet] getName]
  }
  return $inputs
}

proc edited_clock_nets {before} {
  set nets {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match clock_split_eco* $name] || [string match clock_tile_delay_*_eco_* $name] ||
        [string match clock_port_delay_eco_* $name]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        lappend nets $net
      }
    }
  }
  dict for {name net_name} [clock_buffer_inputs] {
    if {![dict exists $before $name] || [dict get $before $name] ne $net_name} {
      lappend nets [$::block findNet $net_name]
    }
  }
  return [lsort -unique $nets]
}

proc read_estimate {clock_nets signal_nets} {
  global build_dir func_sdc
  if {![llength $clock_nets] && ![llength $signal_nets]} return
  foreach line [clock_estimate::merge $clock_nets $build_dir/5_3_eco_before.spef $build_dir/5_3_eco_edited.spef \
      $signal_nets] {
    if {[string match "clock estimate: clock_*" $line] || ![string match "clock estimate: *, * pins, *" $line]} {
      puts $line
    }
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_3_eco_edited.spef
  }
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
}

# Clock nets over the slew limit
# On the third route, one level-3 net drove 27 buffers across the band's
# east end with 258 ps of slew at SS, and the port registers below it came
# up to 108 ps after the mean. The new and edited clock nets have no
# extracted wires until the route below, so they get the estimate that
# follows.
# The limit is the SDC's on clock pins, in ps.
set clock_inputs [clock_buffer_inputs]
puts "clock edits: [mend_clock_slew 60 eco]"

read_estimate [edited_clock_nets $clock_inputs] {}
# A split hangs on its driver's input net and lengthens it: on the sixth
# layout the split buffer clock_split_eco_2 saw 143 ps at its input at SS.
# A second round on the estimate mends such nets.
puts "clock edits, second round: [mend_clock_slew 60 eco2]"
read_estimate [edited_clock_nets $clock_inputs] {}
set edited [edited_clock_nets $clock_inputs]
# The port registers keep the global route stage's balance. On the seventh
# layout's route, balancing them again here (balance_port_registers) moved
# 63 leaves up and delayed 50, and on the estimate took the worst slack from
# -72.7 ps setup and -90.4 ps hold to -153.4 and -205.3 ps, which hold repair
# could not mend within the setup margin (RSZ-0064).
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
# The resizer has no wire estimate beside extracted parasitics (EST-0027), so
# the nets that it makes count pin loads alone.
# On the fourth layout, paths that this repair left at +10 ps of hold missed
# by up to 36.9 ps after the route below. 74 of the 133 misses away from the
# pixel pipe were within 10 ps, so the margin is now 20 ps. At that margin
# the fifth layout had 4,164 endpoints to mend, and a limit of 5% stopped
# the repair at 3,072 buffers (RSZ-0060).
# The route below changes the wires of nets that the repair leaves alone. On
# the sixth layout the 13 slew misses left at SS after it had 101 to 281 ps
# on this stage's extraction, 6 of them over 224 ps, so the slew margin is
# 30%.
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 20 -setup_margin 0 -max_buffer_percent 10

# The repair's new nets had pin loads only, so every signal net of a new
# cell now gets the wire estimate, and slew, setup and hold are repaired
# again on it. In a trial on the sixth layout's route, the estimate showed
# 42 slew misses within the margin, 29 hold misses (worst -13.6 ps) and one
# setup miss (-83.0 ps, a descriptor input whose hold buffers each drove a
# long stretch of its wire) that the first repair had not seen.
set repaired {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || $net in $edited} continue
    if {[llength [$net getBTerms]]} continue
    lassign [driver_and_loads $net] driver loads
    if {$driver eq "" || ![llength $loads]} continue
    dict set repaired [$net getName] $net
  }
}
read_estimate $edited [dict values $repaired]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators > $build_dir/reports/5_3_eco_estimate_drv.rpt
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 20 -setup_margin 0 -max_buffer_percent 10
stage_reports 5_3_eco_repair

# Only new, moved and resized cells are legalized, so that the rest of the timing
# stays as extracted.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# The sixth layout's repair left 26 of 4,404 hold buffers without a free
# site within 100 um (DPL-0036), with the old cells locked and again with
# them free. New cells inside the placement keep-outs are listed (the
# channels between tile columns take no cells, and their nearest rows may lie
# over 100 um away in the band or the die's edge strips), and the
# legalizer runs again with a vertical reach of 250 um.
if {[catch {detailed_placement -max_displacement {100 100}} message]} {
  puts "eco: legalization failed ($message), again with a vertical reach of 250 um"
  set keepouts [lmap blockage [$block getBlockages] {$blockage getBBox}]
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
      if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] &&
          [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
        puts [format "eco: %s in a keep-out at (%.1f, %.1f)" [$inst getName] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        break
      }
    }
  }
  detailed_placement -max_displacement {100 250}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [expr {[llength [$block getInsts]] - [dict size $placed]}] cells added"
write_db $build_dir/5_3_eco_placed.odb

# Wires
# The detailed router of this build routes every net from its guide again
# and takes the wires already in the database as obstacles, so every signal
# wire is removed and the whole top is routed again.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Global route
# The whole top is routed globally again, with the tiles' routing copy as in
# grt.tcl. In a trial, incremental routing during the repair stopped on
# EST-0104 (inconsistent parasitics).
source flow/furlong/tile_routing_copy.tcl
use_tile_routing_copy
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

global_route -congestion_report_file $build_dir/reports/5_3_eco_congestion.rpt \
  -congestion_iterations $congestion_iterations -allow_congestion -verbose
restore_tile_abstract

# Detailed route
# The route of the whole top still lost about 20 violations a pass after
# the 20th, so the ECO allows 30.
detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1
check_antennas -report_file $build_dir/reports/5_3_eco_antennas.rpt
report_design_area

write_db $build_dir/5_3_eco.odb
