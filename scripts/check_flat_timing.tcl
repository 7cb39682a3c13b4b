# Flat timing of furlong with its sixteen tiles, one mode and one corner a session (sta)

# A missed target exits with 1, an input that can't be read with 2
proc quit {code message} {
  if {$code == 2} {
    puts [format "%-5s %-8s %s" FAIL input $message]
  }
  puts "check_flat_timing: $message"
  exit $code
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs
# sta passes no arguments to a script, so they come from the environment.
# A parasitics file of "none" leaves the nets without parasitics, for a
# netlist written from a placed database.
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set tile_netlist [setting FLAT_TILE_NETLIST build/signoff_tile/layout/final.v]
set top_netlist [setting FLAT_TOP_NETLIST build/signoff_top/layout/final.v]
set tile_spef [setting FLAT_TILE_SPEF build/signoff_tile/parasitics/$corner.spef]
set top_spef [setting FLAT_TOP_SPEF build/signoff_top/parasitics/$corner.spef]
set sdc [setting FLAT_SDC constraints/furlong_$mode.sdc]
set reports [setting FLAT_REPORTS build/sta_checks/flat]
set liberty [setting STA_LIBERTY build/sta_checks/liberty]

if {$mode ni {func shift} || $corner ni {SS TT FF}} {
  quit 2 "FLAT_MODE must be func or shift and FLAT_CORNER SS, TT or FF, not $mode and $corner"
}
foreach path [list $tile_netlist $top_netlist $tile_spef $top_spef $sdc] {
  if {$path ne "none" && ![file readable $path]} {
    quit 2 "cannot read $path"
  }
}
puts "check_flat_timing: $mode at $corner"

set failures 0
proc result {passed name detail} {
  puts [format "%-5s %-8s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Design
source [file join [file dirname [info script]] sta_libraries.tcl]
if {[catch {read_corner_libraries $corner $liberty} message]} {
  quit 2 $message
}
if {[catch {
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design furlong
} message]} {
  quit 2 "cannot link furlong: $message"
}

set tile_cells [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name == furlong_tile" *] {
  dict set tile_cells [get_full_name $cell] $cell
}
set tiles [lsort -dictionary [dict keys $tile_cells]]
if {[llength $tiles] != 16} {
  quit 2 "$top_netlist holds [llength $tiles] furlong_tile instances, not 16"
}

# Parasitics
# Each tile instance takes the tile's own extraction under its path.
foreach {owner path} [list "the top's" $top_spef "the tiles'" $tile_spef] {
  if {$path eq "none"} {
    puts "note: no parasitics on $owner nets, so their wire delays are left out"
  }
}
if {[catch {
  if {$top_spef ne "none"} {
    read_spef $top_spef
  }
  if {$tile_spef ne "none"} {
    foreach tile $tiles {
      read_spef -path $tile $tile_spef
    }
  }
} message]} {
  quit 2 "cannot read parasitics: $message"
}

# Constraints of the top's mode, with the tree built
# The top's port budgets count from the mean arrival at its own registers.
# Flat, the tiles' registers and the SRAMs would count too, so each time the
# SDC sources /opt/signoff/sdc.tcl, the arrivals that it averages are
# narrowed to the top's own registers.
proc narrow_arrivals {} {
  if {[info commands ::clock_arrival::every_latency] ne ""} {
    rename ::clock_arrival::every_latency ""
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    set macros [concat $skip fakeram7_256x256 fakeram_256x64 fakeram_256x128]
    dict for {clock pins} [every_latency $macros] {
      dict for {pin corners} $pins {
        if {[lindex [split [get_full_name $pin] /] 0] ni $::tiles} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}

rename ::source ::sta_checks_source
proc ::source {args} {
  set result [uplevel 1 [list ::sta_checks_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::latencies] ne ""} {
    narrow_arrivals
  }
  return $result
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  quit 2 "cannot read $sdc: $message"
}

# A figure from a report's text; an unreadable report or number ends the run
proc figure {pattern args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed || ![regexp $pattern $text -> value] || ![string is double -strict $value]} {
    quit 2 "cannot read a number from '$args': [string trim "$text $message"]"
  }
  return $value
}

# Whole design
file mkdir $reports
set stem $reports/${mode}_$corner
set setup [figure {worst slack max (\S+)} report_worst_slack -max -digits 1]
set tns [figure {tns max (\S+)} report_tns -max -digits 1]
set hold [figure {worst slack min (\S+)} report_worst_slack -min -digits 1]
result [expr {$setup >= 0}] setup "worst slack $setup ps, TNS $tns ps"
result [expr {$hold >= 0}] hold "worst slack $hold ps"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap} -digits 1 > $stem.hold.rpt
report_parasitic_annotation -report_unannotated > $stem.parasitics.rpt
set stream [open $stem.parasitics.rpt]
foreach line [lrange [split [read $stream] "\n"] 0 3] {
  puts "      $line"
}
close $stream

# Chain hops
# The hops are found from the netlist: the registers that launch into each
# tile's chain inputs, and the registers that its chain outputs reach, each
# taken as belonging to the tile whose instance path it lies under or else to
# the band.
proc owner {pin} {
  set first [lindex [split [get_full_name $pin] /] 0]
  return [expr {$first in $::tiles ? $first : "band"}]
}

proc tile_pins {tile prefix} {
  set length [string length $tile]
  set found {}
  foreach pin [get_pins -of_objects [dict get $::tile_cells $tile]] {
    if {[string match ${prefix}* [string range [get_full_name $pin] [expr {$length + 1}] end]]} {
      lappend found $pin
    }
  }
  return $found
}

# {from to chain} {launch through capture}, capture empty for a tile's
# inputs. Launch pins are register clock pins, which leaves out the tie
# cells at the inputs of each chain's last tile.
set hops [dict create]
foreach tile $tiles {
  foreach chain {stream result} {
    set inputs [tile_pins $tile ${chain}_in_]
    set outputs [tile_pins $tile ${chain}_out_]
    if {![llength $inputs] || ![llength $outputs]} {
      quit 2 "$tile has no ${chain}_in_ or ${chain}_out_ pins"
    }
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
      if {![sta::is_clock $pin]} continue
      set from [owner $pin]
      if {$from ne $tile} {
        dict update hops [list $from $tile $chain] hop {
          dict lappend hop launch $pin
          dict set hop through $inputs
        }
      }
    }
    set band {}
    foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
      if {[owner $pin] eq "band"} {
        lappend band $pin
      }
    }
    if {[llength $band]} {
      set launch [lmap pin [get_fanin -to $outputs -flat -startpoints_only] {expr {[sta::is_clock $pin] ? $pin : [continue]}}]
      dict set hops [list $tile band $chain] [dict create launch $launch through $outputs capture $band]
    }
  }
}

# Every tile takes its stream from one neighbour or the band, and passes its
# results to one neighbour or the band.
set wrong {}
foreach tile $tiles {
  set sources [lmap key [dict keys $hops] {expr {[lindex $key 1] eq $tile && [lindex $key 2] eq "stream" ? [lindex $key 0] : [continue]}}]
  set targets [lmap key [dict keys $hops] {expr {[lindex $key 0] eq $tile && [lindex $key 2] eq "result" ? [lindex $key 1] : [continue]}}]
  if {[llength $sources] != 1 || [llength $targets] != 1} {
    lappend wrong "$tile (stream from [join $sources ,], results to [join $targets ,])"
  }
}
result [expr {![llength $wrong]}] hops \
  "[dict size $hops] hops found for [llength $tiles] tiles[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 3]" : ""}]"

# Chains in stream order from the band
set chains {}
foreach key [lsort [dict keys $hops]] {
  lassign $key from to chain
  if {$from ne "band" || $chain ne "stream"} continue
  set order [list $to]
  while {[llength $order] <= [llength $tiles]} {
    set next [lmap key [dict keys $hops] {expr {[lindex $key 0] eq [lindex $order end] && [lindex $key 2] eq "stream" ? [lindex $key 1] : [continue]}}]
    if {[llength $next] != 1} break
    lappend order [lindex $next 0]
  }
  lappend chains $order
  puts "      chain: band -> [join $order { -> }]"
}

# Worst setup and hold slack of the paths of each hop, in chain order
proc hop_slack {hop side} {
  set options [list -from [dict get $hop launch] -through [dict get $hop through]]
  if {[dict exists $hop capture]} {
    lappend options -to [dict get $hop capture]
  }
  report_checks {*}$options -path_delay $side -format full_clock_expanded -digits 1 >> $::stem.hops.rpt
  set worst ""
  foreach path [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set ordered {}
foreach order $chains {
  set previous band
  foreach tile $order {
    lappend ordered [list $previous $tile stream]
    set previous $tile
  }
  set next band
  foreach tile $order {
    lappend ordered [list $tile $next result]
    set next $tile
  }
}
foreach key [lsort -dictionary [dict keys $hops]] {
  if {$key ni $ordered} {
    lappend ordered $key
  }
}

file delete $stem.hops.rpt
set stream [open $stem.hops.txt w]
puts $stream [format "%-20s %-20s %-7s %9s %9s" from to chain setup_ps hold_ps]
foreach key $ordered {
  if {![dict exists $hops $key]} {
    result 0 hop "[lindex $key 0] -> [lindex $key 1] [lindex $key 2]: no such hop"
    continue
  }
  set setup [hop_slack [dict get $hops $key] max]
  set hold [hop_slack [dict get $hops $key] min]
  set line [format "%-20s %-20s %-7s %9s %9s" {*}$key \
    [expr {$setup eq "" ? "none" : [format %.1f $setup]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
  puts $stream $line
  result [expr {$setup ne "" && $hold ne "" && $setup >= 0 && $hold >= 0}] hop $line
}
close $stream

# SRAM paths
# The SRAM views hold one typical condition, so these slacks are estimates at
# every corner. They are part of the whole design's figures above.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
if {[llength $srams] != 9} {
  quit 2 "$top_netlist holds [llength $srams] SRAMs, not 9"
}
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
file delete $stem.sram.rpt
set sram_figures {}
foreach {name options} [list "to SRAM inputs" [list -to $sram_inputs] "from SRAM outputs" [list -from $srams]] {
  foreach side {max min} {
    report_checks {*}$options -path_delay $side -format full_clock_expanded -digits 1 >> $stem.sram.rpt
    set worst ""
    foreach path [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      quit 2 "no timed path $name ($side)"
    }
    lappend sram_figures [format "%s %s %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $name $worst]
  }
}
puts [format "%-5s %-8s %s" NOTE sram "[join $sram_figures {, }] (estimates: typical-only SRAM views)"]

if {$failures} {
  quit 1 "$failures targets missed in $mode at $corner"
}
puts "check_flat_timing: $mode at $corner meets setup and hold across both levels"
