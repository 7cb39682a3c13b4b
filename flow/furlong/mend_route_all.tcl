# furlong mend, round 4: routes the listed nets in the database itself.
# Every net gets a global route, and every net but the listed ones loses its
# guides again: the detailed router routes only nets that have guides, keeps
# the others' wires and checks every rule against them, corner spacing too,
# which the scratch router of rounds 1 to 3 does not check against special
# wiring. It may route a held net again where that clears a violation.
#
# The non-default rules of the clock nets are off while the router runs and
# are put back before the database is written: with them, the router read
# spacing violations between clock wires and the rails that sign-off's
# routing check does not list, and routed those clock nets again.
#
# A held net has no guides, and where a pass after the second rips one up,
# the router can stop with DRT-1231 on one of its pins ("does not have access
# point"). This script then names that net in ${output}_access.txt, with
# every held net of the markers that the last finished pass reported (the
# router writes them after every pass), and stops; the next attempt
# (furlong.mk runs up to four) destroys the wires of every net named there
# and routes them with the listed ones.

source flow/furlong/settings.tcl
set_thread_count $threads

set output $build_dir/5_3_mend_4
read_db ${output}_placed.odb
set block [ord::get_db_block]

set file [open ${output}_nets.txt]
set listed {}
foreach name [split [read $file] \n] {
  if {$name ne ""} {
    dict set listed $name 1
  }
}
close $file

set access_file ${output}_access.txt
set access {}
if {[file exists $access_file]} {
  set file [open $access_file]
  foreach name [split [read $file] \n] {
    if {$name ne "" && ![dict exists $listed $name]} {
      dict set listed $name 1
      lappend access $name
    }
  }
  close $file
}
foreach name $access {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "mend: $name from $access_file is not a net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[llength $access]} {
  puts "mend: [llength $access] nets from $access_file lose their wires: [join $access { }]"
}

set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}

set report $build_dir/reports/5_3_mend_4_drc.rpt
file delete $report
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
global_route -congestion_report_file $build_dir/reports/5_3_mend_4_congestion.rpt -allow_congestion -verbose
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
  set term [string range $pin [expr {$slash + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "mend: DRT-1231 names $pin, whose instance is not in the database"
  }
  set net [[$inst findITerm $term] getNet]
  if {$net eq "NULL" || [dict exists $listed [$net getName]]} {
    error "mend: DRT-1231 on $pin, whose net is routed already or absent"
  }
  set named [list [$net getName]]
  # The markers of the last pass that the router finished
  set last -1
  foreach pass_report [glob -nocomplain ${report}-*.rpt] {
    regexp -- {-(\d+)\.rpt$} $pass_report -> pass
    if {$pass > $last} {
      set last $pass
    }
  }
  if {$last >= 0} {
    set file [open ${report}-$last.rpt]
    foreach line [split [read $file] \n] {
      if {![regexp {^\s*srcs:} $line]} {
        continue
      }
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        set held [$block findNet $name]
        if {$held eq "NULL" || [$held isSpecial] || [$held getSigType] in {POWER GROUND}} {
          continue
        }
        if {![dict exists $listed $name] && $name ni $named} {
          lappend named $name
        }
      }
    }
    close $file
    puts "mend: pass $last's markers name [expr {[llength $named] - 1}] held nets"
  }
  set file [open $access_file a]
  foreach name $named {
    puts $file $name
  }
  close $file
  error "mend: DRT-1231 on $pin; its net [$net getName] and [expr {[llength $named] - 1}] held nets of the markers are named in $access_file for the next attempt"
}
# The router writes no report when nothing is left.
if {![file exists $report]} {
  close [open $report w]
}
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}

set unrouted 0
dict for {name _} $listed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    puts "mend: $name has no wire"
    incr unrouted
  }
}
if {$unrouted} {
  error "mend: $unrouted listed nets have no wire"
}
write_db ${output}.odb
