# Floorplan and scan targets of a placed database and its flow settings

# A missed target exits with 1, an input that can't be read with 2
proc quit {code message} {
  puts "check_floorplan: $message"
  exit $code
}

# Inputs
# openroad passes no arguments to a script, so they come from the environment.
foreach name {FLOORPLAN_LEVEL FLOORPLAN_DB FLOORPLAN_SETTINGS} {
  if {![info exists ::env($name)]} {
    quit 2 "$name is not set"
  }
}
set level $::env(FLOORPLAN_LEVEL)
if {$level ni {furlong furlong_tile}} {
  quit 2 "unknown level $level"
}
foreach path [list $::env(FLOORPLAN_DB) $::env(FLOORPLAN_SETTINGS)] {
  if {![file readable $path]} {
    quit 2 "cannot read $path"
  }
}

# Targets
# Utilization is cell and macro area over the band at the top, and cell area
# over the core in the tile, in percent, held to 5 points either way.
set target [dict create \
  furlong [dict create utilization 52 max_layer M7 strip 15.0 channel {6.0 12.0} halo 1.0 \
    sram_clearance 10.0 pins {
      desc_* E {} homography_* E {} pixel_in_* N M7 pixel_out_* S M7
      reg_* W {} core_clk W {} core_rst_n W {} cfg_clk W {} cfg_rst_n W {} scan_* W {}
    } chains {64 core_clk 65 core_clk 66 core_clk 67 cfg_clk}] \
  furlong_tile [dict create utilization 58 max_layer M6 pins {
      stream_in_* W {} stream_out_* E {} result_in_* E {} result_out_* W {}
      core_clk S {} core_rst_n S {} tile_index* S {} scan_* S {}
    } chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk}]]
set goals [dict get $target $level]
set tolerance 5.0

set failures 0
proc result {passed name detail} {
  puts [format "%-5s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Settings, from Tcl 'set' lines or make assignments
set settings [dict create]
set file [open $::env(FLOORPLAN_SETTINGS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set\s+(\w+)\s+\{?([^\$\[\}]*?)\}?\s*$} $line -> key value]
      || [regexp {^\s*(?:export\s+)?([A-Za-z_]\w*)\s*[:?]?=\s*([^\$]*?)\s*$} $line -> key value]} {
    dict set settings [string tolower $key] $value
  }
}
close $file

if {[catch {read_db $::env(FLOORPLAN_DB)} message]} {
  quit 2 "cannot read $::env(FLOORPLAN_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  quit 2 "$::env(FLOORPLAN_DB) holds no design"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Flow settings
if {[dict exists $settings max_routing_layer]} {
  set layer [dict get $settings max_routing_layer]
  result [expr {$layer eq [dict get $goals max_layer]}] settings "max_routing_layer $layer"
} elseif {$level eq "furlong"} {
  result 0 settings "max_routing_layer is not set"
}
if {$level eq "furlong"} {
  foreach {key low high} [list strip_width [dict get $goals strip] 1e9 \
      tile_channel {*}[dict get $goals channel] macro_halo [dict get $goals halo] 1e9] {
    set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
    result [expr {[string is double -strict $value] && $value >= $low && $value <= $high}] settings "$key $value"
  }
  set value [expr {[dict exists $settings io_ver_layer] ? [dict get $settings io_ver_layer] : "unset"}]
  result [expr {$value eq "M7"}] settings "io_ver_layer $value"
}

# Cells and macros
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

# Utilization
set region [expr {$level eq "furlong" ? "band" : "core"}]
if {$level eq "furlong_tile"} {
  set box [$block getCoreArea]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  set used 0
} else {
  set left [$die xMin]
  set right [$die xMax]
  set bottom [$die yMin]
  set top [$die yMax]
  foreach tile $tiles {
    set box [$tile getBBox]
    if {[$box yMax] < [$die yMax] / 2} {
      set bottom [expr {max($bottom, [$box yMax])}]
    } else {
      set top [expr {min($top, [$box yMin])}]
    }
  }
  set used [tcl::mathop::+ 0 {*}[lmap sram $srams {
    expr {[[$sram getMaster] getWidth] * double([[$sram getMaster] getHeight])}}]]
}
foreach inst $cells {
  lassign [$inst getLocation] x y
  if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
    set used [expr {$used + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
}
set percent [expr {100.0 * $used / (double($right - $left) * ($top - $bottom))}]
result [expr {abs($percent - [dict get $goals utilization]) <= $tolerance}] utilization \
  [format "%.1f%% of the %s (%.1f x %.1f um), target %d%% +- %.0f" $percent $region \
    [um [expr {$right - $left}]] [um [expr {$top - $bottom}]] [dict get $goals utilization] $tolerance]

# Pin sides per interface
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach {side distance} [list W [expr {[$box xMin] - [$die xMin]}] E [expr {[$die xMax] - [$box xMax]}] \
      S [expr {[$box yMin] - [$die yMin]}] N [expr {[$die yMax] - [$box yMax]}]] {
    if {$distance <= 0} {
      return $side
    }
  }
  return inside
}

foreach {pattern side layer} [dict get $goals pins] {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    incr count
    if {[llength [$bterm getBPins]] == 0} {
      lappend wrong "[$bterm getName] unplaced"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set actual [pin_side $bterm]
    if {$actual ne $side || ($layer ne "" && [[$box getTechLayer] getName] ne $layer)} {
      lappend wrong "[$bterm getName] $actual [[$box getTechLayer] getName]"
    }
  }
  result [expr {$count > 0 && ![llength $wrong]}] pins \
    "$pattern on $side [expr {$layer eq "" ? "" : "$layer "}]($count pins[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 3]" : ""}])"
}

# Stream and result pins of a tile at the same heights on both edges
if {$level eq "furlong_tile"} {
  set uneven {}
  foreach {from to} {stream_in stream_out result_out result_in} {
    foreach bterm [$block getBTerms] {
      if {![string match ${from}_* [$bterm getName]]} continue
      set other [$block findBTerm [string map [list $from $to] [$bterm getName]]]
      if {$other eq "NULL" || [[$bterm getBBox] yMin] != [[$other getBBox] yMin]} {
        lappend uneven [$bterm getName]
      }
    }
  }
  result [expr {![llength $uneven]}] pins "stream and result bits level across the tile ([llength $uneven] uneven)"
}

# Routing layers
set limit [[$tech findLayer [dict get $goals max_layer]] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
      lappend high [$net getName]
      break
    }
  }
}
result [expr {![llength $high]}] layers "signal pins and wires up to [dict get $goals max_layer] ([llength $high] above)"
if {[llength $tiles]} {
  set tile_top 0
  set master [[lindex $tiles 0] getMaster]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set tile_top [expr {max($tile_top, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  foreach box [$master getObstructions] {
    set tile_top [expr {max($tile_top, [[$box getTechLayer] getRoutingLevel])}]
  }
  result [expr {$tile_top <= 6}] layers "furlong_tile abstract uses up to M$tile_top, target M6"
}

# Tile arrays: orientation by row, strips, channels, pins meeting their neighbours
if {$level eq "furlong"} {
  set rows [dict create]
  foreach tile $tiles {
    dict lappend rows [[$tile getBBox] yMin] $tile
  }
  set order [lsort -integer [dict keys $rows]]
  set expected {MX R180 MY R0}
  set wrong {}
  foreach y $order orient $expected {
    foreach tile [dict get $rows $y] {
      if {[$tile getOrient] ne $orient} {
        lappend wrong "[$tile getName] [$tile getOrient]"
      }
    }
  }
  result [expr {[llength $order] == 4 && ![llength $wrong]}] orientation \
    "tile rows from south [lmap y $order {lindex [[lindex [dict get $rows $y] 0] getOrient]}], target $expected"

  set west [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] xMin}]]
  set east [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] xMax}]]
  foreach {name width} [list west [expr {$west - [$die xMin]}] east [expr {[$die xMax] - $east}]] {
    result [expr {[um $width] >= [dict get $goals strip] - 0.001}] strips \
      [format "%s strip %.3f um, target %.1f um at least" $name [um $width] [dict get $goals strip]]
  }

  lassign [dict get $goals channel] low high
  set gaps {}
  foreach y $order {
    set row [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $y]]
    for {set i 1} {$i < [llength $row]} {incr i} {
      set left [[lindex $row [expr {$i - 1}]] getBBox]
      set right [[lindex $row $i] getBBox]
      lappend gaps [um [expr {[$right xMin] - [$left xMax]}]]
    }
  }
  foreach {lower upper} [list [lindex $order 0] [lindex $order 1] [lindex $order 2] [lindex $order 3]] {
    set below [[lindex [dict get $rows $lower] 0] getBBox]
    set above [[lindex [dict get $rows $upper] 0] getBBox]
    lappend gaps [um [expr {[$above yMin] - [$below yMax]}]]
  }
  set outside [lmap gap $gaps {expr {$gap < $low - 0.001 || $gap > $high ? $gap : [continue]}}]
  result [expr {![llength $outside]}] channels \
    [format "%d channels from %.3f to %.3f um, target %.0f to %.0f" [llength $gaps] \
      [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] $low $high]

  # Each tile's stream input meets the stream output of the tile before it,
  # across a channel at the same height or across the turn strip. Repeaters
  # may stand in a turn, so only the twelve hops within rows must be direct.
  set apart {}
  set hops 0
  foreach tile $tiles {
    set sink [$tile findITerm "stream_in_data\[0\]"]
    foreach iterm [[$sink getNet] getITerms] {
      if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] ne "furlong_tile"} continue
      set from [$iterm getBBox]
      set to [$sink getBBox]
      set level_hop [expr {[$from yMin] == [$to yMin] && abs([$from xMin] - [$to xMin]) <= $high * $dbu}]
      set turn [expr {abs([$from xMin] - [$to xMin]) <= $dbu}]
      if {!$level_hop && !$turn} {
        lappend apart [$tile getName]
      }
      incr hops
    }
  }
  result [expr {$hops >= 12 && ![llength $apart]}] chains \
    "stream pins meet their neighbours ($hops direct hops, [llength $apart] apart)"

  # SRAM pins are all on one edge, which must face a channel with room for
  # the hold buffers of every input
  set crowded {}
  foreach sram $srams {
    set box [$sram getBBox]
    set pins_west [expr {[$sram getOrient] in {R0 MX}}]
    set edge [expr {$pins_west ? [$box xMin] : [$box xMax]}]
    foreach other [concat $srams $tiles] {
      if {$other eq $sram} continue
      set near [$other getBBox]
      if {[$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} continue
      set gap [expr {$pins_west ? $edge - [$near xMax] : [$near xMin] - $edge}]
      if {$gap >= 0 && $gap < [dict get $goals sram_clearance] * $dbu} {
        lappend crowded "[$sram getName] [format %.1f [um $gap]]"
      }
    }
  }
  result [expr {![llength $crowded]}] orientation \
    "SRAM pin edges face [dict get $goals sram_clearance] um of channel ([llength $crowded] crowded[expr {[llength $crowded] ? ": [lrange $crowded 0 2]" : ""}])"

  # Keep-outs: no cell within the halo of a tile or an SRAM
  set halo [expr {round([dict get $goals halo] * $dbu)}]
  set intruders 0
  foreach macro [concat $tiles $srams] {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    foreach inst $cells {
      set cell [$inst getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        incr intruders
      }
    }
  }
  result [expr {$intruders == 0}] keepouts \
    "$intruders cells within [dict get $goals halo] um of [llength $tiles] tiles and [llength $srams] SRAMs"
}

# Scan
# Before stitching only the flops are counted. A stitched chain is traced from
# its scan output back to its scan input, and its flops must share one clock.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set gate [[$driver getInst] findITerm CLK]
    if {$gate ne "NULL"} {
      set net [$gate getNet]
      continue
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
    if {[llength $inputs] != 1} break
    set net [lindex $inputs 0]
  }
  return unknown
}

# Flops on the chain that ends at scan_out[chain]; empty when it is not stitched
proc trace_chain {chain} {
  global block
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {$net ne "NULL" && [llength $flops] < 100000} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$chain\]"] >= 0} {
      return [lreverse $flops]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[[$inst getMaster] getName] eq "furlong_tile"} {
      return [list tile [$inst getName]]
    } else {
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
      set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
  }
  return {}
}

set scan 0
set plain 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan
  } elseif {[string match DFF* $name]} {
    incr plain
  }
}
result [expr {$plain == 0}] scan "$scan scan flops, $plain flops without scan"

set stitched 0
set problems {}
dict for {chain clock} [dict get $goals chains] {
  set flops [trace_chain $chain]
  if {![llength $flops]} {
    lappend problems "chain $chain unstitched"
    continue
  }
  set clocks [lsort -unique [lmap flop $flops {clock_port $flop}]]
  if {$clocks ne $clock} {
    lappend problems "chain $chain on $clocks"
  }
  incr stitched [llength $flops]
  puts "      chain $chain: [llength $flops] flops on $clocks"
}
if {$stitched == 0} {
  result 1 chains "not stitched yet: $scan scan flops wait for [dict size [dict get $goals chains]] chains"
} else {
  result [expr {![llength $problems] && $stitched == $scan}] chains \
    "$stitched of $scan scan flops on [dict size [dict get $goals chains]] chains[expr {[llength $problems] ? ", [lrange $problems 0 3]" : ""}]"
}

# Tile chains at the top pass straight through the tile pins
if {$level eq "furlong"} {
  set broken {}
  foreach tile $tiles {
    foreach iterm [$tile getITerms] {
      if {![string match scan_in* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![llength [$net getBTerms]] && [driver_of $net] eq ""} {
        lappend broken "[$tile getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  result [expr {![llength $broken]}] chains "tile scan inputs driven ([llength $broken] open)"
}

if {$failures} {
  quit 1 "$failures targets missed in $::env(FLOORPLAN_DB)"
}
puts "check_floorplan: $level holds its floorplan and scan targets"
