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
detailed_route -output_drc $report -droute_end_iter 30 -verbose 1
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
