# furlong mend, round 7: hold repair at FF, and the nets of the router's
# markers that the last round left, routed again in the database itself
#
# Rounds 5 and 6 give guides only to the nets that they route. The other
# nets keep their wires and have no guides, so the router can check them
# but cannot move them: on the eighth layout round 4 ended with 13 markers
# between such nets (4 shorts), and round 5's passes left the same 13
# (runs/furlong_route8.rst). Here every signal net of those markers loses
# its wire, gets a global route and is routed again, with every other net's
# wires kept and checked. In a marker between a clock net and a data net
# only the data net is routed again, so that the clock tree stays as
# balanced; a marker with no data net stops the round. A tile or SRAM
# instance in a marker is its fixed side.
#
# The round also repairs hold at FF on the extraction of its input. On the
# eighth layout, round 5's database read -6.4 ps of hold at FF at
# u_descriptor_bank1_even.read_data[188]$_DFF_P_/D, a register that an
# SRAM output drives without a cell between them, so the Vt ECO has no cell
# to swap (runs/furlong_route8.rst). repair_timing -hold adds buffers with
# 5 ps of margin and no loss of setup, as in mend rounds 1 and 2; only the
# new cells are legalized, and the nets whose connections changed are routed
# with the markers' nets.
#
# The non-default rules of the clock nets are off while the router runs, as
# in rounds 4 to 6. A DRT-1231 stop on a held net's pin is handled as in
# round 4: the net and the held nets of the last finished pass's markers are
# named in ${output}_access.txt, and the next attempt (furlong.mk runs up to
# four) routes them too. Where the route ends with markers left, the held
# data nets that any pass's markers named are added in the same way, and
# the last attempt writes its database whatever is left. The list starts
# from flow/furlong/mend_7_access.txt, the held nets that the eighth
# layout's first attempt named, so that a rebuild routes them at once.

source flow/furlong/settings.tcl
set_thread_count $threads

set input $::env(MEND_INPUT)
set markers $::env(MEND_MARKERS)
set output $build_dir/5_3_mend_7
read_db $input
source flow/furlong/corners.tcl
source flow/furlong/reports.tcl
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# The held data nets that a marker report names, appended to a list: not
# listed, not special, no supply and no clock
proc held_nets {block listed report named} {
  set file [open $report]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set held [find_net $block $name]
    if {$held eq "NULL" || [$held isSpecial] || [$held getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {![dict exists $listed [$held getName]] && [$held getName] ni $named} {
      lappend named [$held getName]
    }
  }
  close $file
  return $named
}

# The nets of the markers
if {![file readable $markers]} {
  error "mend: no marker report $markers"
}
set file [open $markers]
set text [read $file]
close $file
set listed {}
set count 0
foreach line [split $text \n] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  incr count
  set data {}
  set clock {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regexp {^net:(\S+)$} $source -> name]} {
      set net [find_net $block $name]
      if {$net eq "NULL"} {
        error "mend: marker net $name is not in the database"
      }
      switch -- [$net getSigType] {
        POWER - GROUND {}
        CLOCK { lappend clock [$net getName] }
        default {
          if {![$net isSpecial]} {
            lappend data [$net getName]
          }
        }
      }
    } elseif {![regexp {^(inst|obs|blockage|iterm|bterm):} $source]} {
      error "mend: unread marker source $source in: $line"
    }
  }
  if {![llength $data]} {
    error "mend: a marker has no data net to route again: $line"
  }
  foreach name $data {
    dict set listed $name 1
  }
  if {[llength $clock]} {
    puts "mend: clock nets [join $clock { }] kept, [join $data { }] routed again"
  }
}
puts "mend: $count markers in $markers name [dict size $listed] data nets: [join [dict keys $listed] { }]"

# Hold repair on the input's extraction
foreach corner {slow fast} {
  read_spef -corner $corner ${output}_before.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
stage_reports 5_3_mend_7_before
proc connections {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wired [$net getName] [connections $net]
  }
}
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 2
stage_reports 5_3_mend_7_repair
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set locked {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    incr added
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
if {$added} {
  detailed_placement -max_displacement {100 100}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $wired $name] || [dict get $wired $name] ne [connections $net]} {
    dict set listed $name 1
    incr touched
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] &&
      [dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set listed [$net getName] 1
      }
    }
  }
}
puts "mend: hold repair added $added cells and changed the connections of $touched nets; [dict size $listed] nets to route"
set file [open ${output}_nets.txt w]
foreach name [dict keys $listed] {
  puts $file $name
}
close $file
if {![dict size $listed]} {
  puts "mend: no marker left and no hold repair, the database is written unchanged"
  write_db ${output}.odb
  close [open $build_dir/reports/5_3_mend_7_drc.rpt w]
  return
}

set access_file ${output}_access.txt
if {[file exists $access_file]} {
  set file [open $access_file]
  foreach name [split [read $file] \n] {
    if {$name ne ""} {
      dict set listed $name 1
    }
  }
  close $file
}
dict for {name _} $listed {
  set net [find_net $block $name]
  if {$net eq "NULL"} {
    error "mend: $name is not a net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}

set report $build_dir/reports/5_3_mend_7_drc.rpt
file delete $report
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
global_route -congestion_report_file $build_dir/reports/5_3_mend_7_congestion.rpt -allow_congestion -verbose
set guided 0
foreach net [$block getNets] {
  if {[dict exists $listed [$net getName]]} {
    if {[llength [$net getGuides]]} {
      incr guided
    }
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
puts "mend: [dict size $listed] listed nets, $guided with guides, [expr {[llength $rules] / 2}] non-default rules off"
if {$guided != [dict size $listed]} {
  error "mend: [expr {[dict size $listed] - $guided}] listed nets got no guides"
}
utl::teeStringBegin
foreach old [glob -nocomplain ${report}-*.rpt] {
  file delete $old
}
set failed [catch {detailed_route -output_drc $report -drc_report_iter_step 1 -droute_end_iter 30 -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    error $message
  }
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "mend: DRT-1231 names $pin, whose instance is not in the database"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {$net eq "NULL" || [dict exists $listed [$net getName]]} {
    error "mend: DRT-1231 on $pin, whose net is routed already or absent"
  }
  set named [list [$net getName]]
  set last -1
  foreach pass_report [glob -nocomplain ${report}-*.rpt] {
    regexp -- {-(\d+)\.rpt$} $pass_report -> pass
    set last [expr {max($last, $pass)}]
  }
  if {$last >= 0} {
    set named [held_nets $block $listed ${report}-$last.rpt $named]
  }
  set file [open $access_file a]
  foreach name $named {
    puts $file $name
  }
  close $file
  error "mend: DRT-1231 on $pin; [llength $named] nets named in $access_file for the next attempt"
}
# The router writes no report when nothing is left.
if {![file exists $report]} {
  close [open $report w]
}
# Markers left: the held data nets that any pass's markers named are routed
# too in the next attempt, unless this is the last one. On the eighth
# layout's first attempt the first pass paired the held net _13040_ with a
# new hold net, and the last pass left it shorted to another held net.
set file [open $report]
set left [regexp -all {srcs:} [read $file]]
close $file
set attempt [expr {[info exists ::env(MEND_ATTEMPT)] ? $::env(MEND_ATTEMPT) : 1}]
set attempts [expr {[info exists ::env(MEND_ATTEMPTS)] ? $::env(MEND_ATTEMPTS) : 1}]
if {$left && $attempt < $attempts} {
  set named {}
  foreach pass_report [glob -nocomplain ${report}-*.rpt] {
    set named [held_nets $block $listed $pass_report $named]
  }
  if {[llength $named]} {
    set file [open $access_file a]
    foreach name [lsort $named] {
      puts $file $name
    }
    close $file
    error "mend: $left markers left after attempt $attempt; [llength $named] held nets of the passes' markers named in $access_file for the next attempt: [lsort $named]"
  }
}
if {$left} {
  puts "mend: $left markers left after attempt $attempt of $attempts"
}
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
set unrouted 0
dict for {name _} $listed {
  if {[[find_net $block $name] getWire] eq "NULL"} {
    puts "mend: $name has no wire"
    incr unrouted
  }
}
if {$unrouted} {
  error "mend: $unrouted listed nets have no wire"
}
write_db ${output}.odb
