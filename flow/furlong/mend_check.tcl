# furlong mend, round 4: the router's own check on the mended database, and
# the data nets over the slew limit split at their middle
#
# The scratch router of rounds 1 to 3 holds the other nets as special
# wiring, and does not check corner spacing against it: on the seventh
# layout the mended nets came out with 224 corner spacing violations. Here
# drt::check_drc reads the whole database. Of each marker between two nets,
# the net that an earlier round routed is routed again, or both where
# neither was. Markers on one net alone are left out: the checker reports
# them where its own tiles cut a wire, and they come with no second net to
# be apart from.
#
# Repair on extracted parasitics does not see a repeater's gain, since the
# extracted wire stays on the old net (runs/furlong_mend.rst). A data net
# whose loads see more than 290 ps (the limit is 320) at SS or FF gets a
# buffer halfway between its driver and those loads, which takes every load
# nearer to them than to the driver.

source flow/furlong/settings.tcl
set_thread_count $threads

set input $::env(MEND_INPUT)
set output $build_dir/5_3_mend_4
read_db $input
source flow/furlong/corners.tcl
source flow/furlong/reports.tcl
source flow/furlong/clock_edits.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Router check
file mkdir $build_dir/reports
set check $build_dir/reports/5_3_mend_4_check.rpt
file delete $check
drt::check_drc -output_file $check
if {![file readable $check]} {
  error "mend: the router's check wrote no report"
}
set mended {}
foreach round {1 2 3} {
  set file [open $build_dir/5_3_mend_${round}_nets.txt]
  foreach name [split [read $file] \n] {
    if {$name ne ""} {
      dict set mended $name 1
    }
  }
  close $file
}
set file [open $check]
set text [read $file]
close $file
set rerouted {}
set markers 0
set pairs 0
foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  incr markers
  set nets [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]]
  set nets [lsearch -all -inline -not -regexp $nets {^(VDD|VSS)$}]
  if {[llength $nets] < 2} continue
  incr pairs
  set chosen {}
  foreach name $nets {
    if {[dict exists $mended $name]} {
      lappend chosen $name
    }
  }
  if {![llength $chosen]} {
    set chosen $nets
  }
  foreach name $chosen {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "mend: the router's check names $name, which is not in the database"
    }
    dict set rerouted $name 1
  }
}
if {$markers != [regexp -all -line {^violation type:} $text]} {
  error "mend: $markers source lines for [regexp -all -line {^violation type:} $text] markers in $check"
}
puts "mend: router check $markers markers, $pairs between two nets, [dict size $rerouted] nets to route again"

# Cells and connections before the edits
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc connections {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set wired {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set wired [$net getName] [connections $net]
}

# Slew on the extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner ${output}_before.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
stage_reports 5_3_mend_4_before
set_max_transition 290 [current_design]
with_output_to_variable report { report_check_types -max_slew -violators }
set over {}
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew]} {
    if {[regexp {VIOLATED} $line]} {
      error "mend: unread slew line: $line"
    }
    continue
  }
  set db_name [string map {[ \\[ ] \\]} $pin]
  set sta_pin [expr {[string first / $pin] < 0 ? "" : [get_pins -quiet $db_name]}]
  if {$sta_pin eq "" || [get_property $sta_pin direction] ne "input"} {
    puts "mend: slew $slew ps at $pin, not a load pin, left"
    continue
  }
  set net [get_nets -of_objects $sta_pin]
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "CLOCK"} {
    puts "mend: slew $slew ps at $pin on a clock net, left"
    continue
  }
  dict lappend over [$db_net getName] [list $db_name $slew]
}
proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx12 BUFx16f}
set splits 0
set upsizes 0
dict for {name pins} $over {
  set db_net [$block findNet $name]
  lassign [driver_and_loads $db_net] driver loads
  if {$driver eq ""} {
    puts "mend: slew on $name, which a port drives, left"
    continue
  }
  # The pixel pipe's repeater nets are dont_touch: their driver, if a
  # buffer, takes the size two steps up.
  if {[$db_net isDoNotTouch]} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_\S+)$} $master -> size flavour] ||
        [lsearch $sizes $size] < 0} {
      puts "mend: slew on the dont_touch net $name, driven by $master, left"
      continue
    }
    set bigger [lindex $sizes [expr {min([lsearch $sizes $size] + 2, [llength $sizes] - 1)}]]$flavour
    puts "slew upsize: $name, worst [lindex [lsort -real -decreasing -index 1 $pins] 0 1] ps, [$inst getName] $master to $bigger"
    replace_cell [get_cells [$inst getName]] $bigger
    incr upsizes
    continue
  }
  lassign [center $driver] driver_x driver_y
  set far_x 0
  set far_y 0
  foreach pin $pins {
    lassign [center [$block findITerm [lindex $pin 0]]] x y
    set far_x [expr {$far_x + $x / double([llength $pins])}]
    set far_y [expr {$far_y + $y / double([llength $pins])}]
  }
  set moved {}
  foreach iterm $loads {
    lassign [center $iterm] x y
    if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $driver_x) + abs($y - $driver_y) ||
        [lsearch -exact -index 0 $pins [$iterm getName]] >= 0} {
      lappend moved [$iterm getName]
    }
  }
  set master [expr {[llength $moved] > 4 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  set buffer slew_split_mend_$splits
  make_instance $buffer $master
  make_net ${buffer}_out
  set sta_net [get_nets -of_objects [get_pins [$driver getName]]]
  set out_net [lindex [get_nets ${buffer}_out*] end]
  connect_pin $sta_net $buffer/A
  foreach load $moved {
    disconnect_pin $sta_net [get_pins $load]
    connect_pin $out_net [get_pins $load]
  }
  connect_pin $out_net $buffer/Y
  set inst [$block findInst $buffer]
  set x [expr {round(($driver_x + $far_x) / 2)}]
  set y [expr {round(($driver_y + $far_y) / 2)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "slew split: %s, worst %s ps, %d of %d loads on %s %s at (%.1f, %.1f)" $name \
    [lindex [lsort -real -decreasing -index 1 $pins] 0 1] [llength $moved] [llength $loads] $master $buffer \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr splits
}
puts "mend: [dict size $over] data nets over 290 ps, $splits split, $upsizes drivers upsized"

# Legalization of the new and resized cells only
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::placed $name] &&
    [dict get $::placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![unchanged $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {100 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again: those of the markers, new nets, nets whose pins
# changed and the nets of new, moved or resized cells
set cells [open ${output}_nets.txt.cells w]
set changed {}
foreach inst [$block getInsts] {
  if {[unchanged $inst]} continue
  dict set changed [$inst getName] 1
  set box [$inst getBBox]
  puts $cells "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $cells
set names [open ${output}_nets.txt w]
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $wired $name] || [dict get $wired $name] ne [connections $net] ||
    [dict exists $rerouted $name]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {!$touched} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  puts $names $name
  incr count
}
close $names
puts "mend: [dict size $changed] cells added, resized or moved, $count nets to route"
write_db ${output}_placed.odb
