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
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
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

# Repair
# Case analysis holds scan_en, which hides its fanout from repair_design, so
# the enable is freed while the design is repaired.
# The 10% margins leave room for the routed wires.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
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
repair_design -slew_margin 10 -cap_margin 10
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
