# Utilization and SLVT share of a level's final database (openroad)

# A missed target exits with 1, an input that can't be read with 2
proc quit {code message} {
  if {$code == 2} {
    puts [format "%-5s %-12s %s" FAIL input $message]
  }
  puts "check_layout_targets: $message"
  exit $code
}

# Inputs
# openroad passes no arguments to a script, so they come from the environment.
set level [expr {[info exists ::env(LAYOUT_LEVEL)] ? $::env(LAYOUT_LEVEL) : "furlong_tile"}]
if {$level ni {furlong furlong_tile}} {
  quit 2 "unknown level $level"
}
set database build/$level/6_final.odb
if {[info exists ::env(LAYOUT_DB)] && $::env(LAYOUT_DB) ne ""} {
  set database $::env(LAYOUT_DB)
}
if {![file readable $database]} {
  quit 2 "cannot read $database"
}
if {[catch {read_db $database} message]} {
  quit 2 "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  quit 2 "$database holds no $level"
}

# Targets
# Utilization as in the floorplan check: cell area over the core in the tile,
# and cell and SRAM area over the band at the top, within 5 points. SLVT is
# counted over the cells that have signal pins.
set utilization_goal [dict get {furlong 52 furlong_tile 58} $level]
set tolerance 5.0
set slvt_limit 28.0

set failures 0
proc result {passed name detail} {
  puts [format "%-5s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc area {master} {
  return [expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]
}

# Cells and macros
set dbu [$block getDbUnitsPerMicron]
set tiles {}
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "furlong_tile"} {
    lappend tiles $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    lappend cells $inst
  }
}
if {![llength $cells]} {
  quit 2 "$database holds no standard cells"
}
if {$level eq "furlong" && ([llength $tiles] != 16 || [llength $srams] != 9)} {
  quit 2 "$database holds [llength $tiles] tiles and [llength $srams] SRAMs, not 16 and 9"
}

# Utilization
# The band lies between the inner edges of the north and south tile arrays.
if {$level eq "furlong_tile"} {
  set box [$block getCoreArea]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  set region core
  set used 0.0
} else {
  set box [$block getDieArea]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  foreach tile $tiles {
    set bounds [$tile getBBox]
    if {[$bounds yMax] < ([$box yMin] + [$box yMax]) / 2} {
      set bottom [expr {max($bottom, [$bounds yMax])}]
    } else {
      set top [expr {min($top, [$bounds yMin])}]
    }
  }
  set region band
  set used [tcl::mathop::+ 0.0 {*}[lmap sram $srams {area [$sram getMaster]}]]
}
set macro_area $used
foreach inst $cells {
  lassign [$inst getLocation] x y
  if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
    set used [expr {$used + [area [$inst getMaster]]}]
  }
}
set width [expr {double($right - $left) / $dbu}]
set height [expr {double($top - $bottom) / $dbu}]
set region_area [expr {$width * $height}]
if {$region_area <= 0} {
  quit 2 "the $region of $database is empty"
}
set percent [expr {100.0 * $used / $region_area}]
result [expr {abs($percent - $utilization_goal) <= $tolerance}] utilization \
  [format "%.1f%% of the %s (%.0f of %.0f um2 in %.1f x %.1f um), target %d%% +- %.0f" $percent $region \
    $used $region_area $width $height $utilization_goal $tolerance]
if {$level eq "furlong"} {
  puts [format "      cells over the band's free area: %.1f%% (%.0f um2 of cells, %.0f um2 free of SRAM)" \
    [expr {100.0 * ($used - $macro_area) / ($region_area - $macro_area)}] [expr {$used - $macro_area}] \
    [expr {$region_area - $macro_area}]]
}

# SLVT share
set logic 0
set slvt 0
set logic_area 0.0
set slvt_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set signals [llength [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]
  if {!$signals} continue
  incr logic
  set logic_area [expr {$logic_area + [area $master]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + [area $master]}]
  }
}
set share [expr {100.0 * $slvt / $logic}]
result [expr {$share <= $slvt_limit}] slvt \
  [format "%.1f%% of %d cells (%.1f%% of their area), limit %.0f%%" $share $logic \
    [expr {100.0 * $slvt_area / $logic_area}] $slvt_limit]

if {$failures} {
  quit 1 "$failures targets missed in $database"
}
puts "check_layout_targets: $level holds its utilization and SLVT targets"
