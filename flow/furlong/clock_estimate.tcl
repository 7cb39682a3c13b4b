# furlong: parasitics for clock nets that the ECO edits, until they are routed
#
# The ECO's clock edits make nets that have no wires, and move loads onto
# nets whose extracted wires don't reach them. Timed without wires, the
# loads below them came early, so hold repair passed paths that missed after
# the route: on the fifth layout 21 of the 54 hold misses at FF captured
# through the two nets that the ECO split. Each such net gets an estimate
# here: a rectilinear spanning tree from its driver over its loads, longer by
# a detour factor, with the platform's M5 capacitance (setRC.tcl) and a
# resistance of 25 ohm/um in place of M5's 19.3, for vias and lower layers.
# In a trial session on the fifth layout's routed database, with the first
# ECO-split net and its parent net so estimated, their loads' FF arrivals
# came within 5 ps of the extracted route's (up to 9 ps early with 19.3
# ohm/um; 18.7 fF against 18.2 fF extracted on the one net, 24.9 against
# 33.5 on the other).
# The estimate replaces the net's section in the extracted SPEF, and the
# merged SPEF is read for both corners (reading a second SPEF alone drops
# every other net's parasitics).

# Signal nets that the ECO's repair makes or changes get the same tree with
# the platform's signal wire values (setRC.tcl: 32.3 ohm/um, 0.1733 fF/um).
namespace eval clock_estimate {
  variable r_per_um 25.0      ;# ohm
  variable c_per_um 0.1716e-3 ;# pF
  variable signal_r_per_um 32.3
  variable signal_c_per_um 0.1733e-3
  variable detour 1.1
}

# SPEF escapes these characters as write_spef does. Names in the database may
# carry escaped brackets already, so their backslashes go first.
proc clock_estimate::spef_name {name} {
  return [string map {[ \\[ ] \\] / \\/ . \\. : \\: $ \\$} [string map {\\ ""} $name]]
}

# Edges of a rectilinear spanning tree (Prim) from the driver: a list of
# {from to length_um}, in the order in which the loads join the tree.
proc clock_estimate::tree {driver loads} {
  variable detour
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set joined [list $driver]
  set left $loads
  set edges {}
  while {[llength $left]} {
    set best {}
    foreach load $left {
      set lb [$load getBBox]
      foreach node $joined {
        set nb [$node getBBox]
        set d [expr {abs([$lb xCenter] - [$nb xCenter]) + abs([$lb yCenter] - [$nb yCenter])}]
        if {$best eq "" || $d < [lindex $best 2]} {
          set best [list $node $load $d]
        }
      }
    }
    lassign $best from to d
    lappend edges [list $from $to [expr {max(0.1, $detour * $d / double($dbu))}]]
    lappend joined $to
    set left [lsearch -all -inline -not -exact $left $to]
  }
  return $edges
}

# The D_NET section of one net, in the SPEF units NS, PF and OHM; a signal
# net takes the signal wire values.
proc clock_estimate::section {net {signal 0}} {
  if {$signal} {
    variable signal_r_per_um
    variable signal_c_per_um
    set r_per_um $signal_r_per_um
    set c_per_um $signal_c_per_um
  } else {
    variable r_per_um
    variable c_per_um
  }
  # driver_and_loads is clock_edits.tcl's, which the ECO sources first.
  lassign [driver_and_loads $net] driver loads
  if {$driver eq "" || ![llength $loads]} {
    error "clock estimate: net [$net getName] has no driver or no loads"
  }
  foreach iterm [list $driver {*}$loads] {
    set node($iterm) "[spef_name [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]"
  }
  set edges [tree $driver $loads]
  set total 0.0
  set caps {}
  set ress {}
  foreach edge $edges {
    lassign $edge from to length
    set cap [expr {$c_per_um * $length}]
    set total [expr {$total + $cap}]
    lappend caps "$node($from) [format %.6g [expr {$cap / 2.0}]]" "$node($to) [format %.6g [expr {$cap / 2.0}]]"
    lappend ress "$node($from) $node($to) [format %.6g [expr {$r_per_um * $length}]]"
  }
  set text "*D_NET [spef_name [$net getName]] [format %.6g $total]\n*CONN\n*I $node($driver) O\n"
  foreach iterm $loads {
    append text "*I $node($iterm) I\n"
  }
  append text "*CAP\n"
  set index 0
  foreach cap $caps {
    append text "[incr index] $cap\n"
  }
  append text "*RES\n"
  set index 0
  foreach res $ress {
    append text "[incr index] $res\n"
  }
  append text "*END\n"
  return [list $text $total]
}

# Writes the extracted SPEF with the given nets' sections replaced by the
# estimate, and returns a line per clock net and a summary. The signal nets
# take the signal wire values.
proc clock_estimate::merge {nets extracted merged {signal_nets {}}} {
  set in [open $extracted]
  set header [gets $in]
  if {![string match {\*SPEF*} $header]} {
    error "clock estimate: $extracted is no SPEF"
  }
  set units {}
  set names {}
  foreach net [concat $nets $signal_nets] {
    dict set names [spef_name [$net getName]] 1
  }
  set out [open $merged w]
  puts $out $header
  set skip 0
  set dropped 0
  set map {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\*(T|C|R)_UNIT\s+(\S+)\s+(\S+)} $line -> kind value unit]} {
      dict set units $kind "$value $unit"
    } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name] && [dict exists $names $name]} {
      dict set map "*$index" $name
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      if {[dict exists $map $name] || [dict exists $names $name]} {
        set skip 1
        incr dropped
      }
    }
    if {!$skip} {
      puts $out $line
    } elseif {$line eq "*END"} {
      set skip 0
    }
  }
  close $in
  if {$units ne {T {1 NS} C {1 PF} R {1 OHM}}} {
    close $out
    error "clock estimate: $extracted has units $units, not 1 NS, 1 PF and 1 OHM"
  }
  set lines {}
  foreach net $nets {
    lassign [section $net] text total
    puts $out $text
    lappend lines [format "clock estimate: %s, %d pins, %.1f fF" [$net getName] \
      [llength [$net getITerms]] [expr {$total * 1e3}]]
  }
  set signal_cap 0.0
  foreach net $signal_nets {
    lassign [section $net 1] text total
    puts $out $text
    set signal_cap [expr {$signal_cap + $total}]
  }
  close $out
  if {[llength $signal_nets]} {
    lappend lines [format "signal estimate: %d nets, %.1f fF" [llength $signal_nets] [expr {$signal_cap * 1e3}]]
  }
  lappend lines "clock estimate: $dropped extracted sections replaced, [expr {[llength $nets] + [llength $signal_nets]}] estimated"
  return $lines
}
