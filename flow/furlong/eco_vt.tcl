# furlong Vt ECO on the routed top: the last setup, hold and slew misses
# mended by swapping cells between the Vt flavours of one cell (R, L and SL
# share footprint and pins), so that no cell moves and no wire changes.
#
# This session extracts the ECO's database, or the mend's (mend.tcl), and
# chooses the swaps, which it writes as a list. Extraction drops the router's patches
# from the database in memory, so eco_vt_apply.tcl makes the swaps on a
# fresh copy.
#
# The full ECO routes the whole top again, and its repair's margins came
# back from that route as a few misses: on the sixth layout setup -5.9 ps on
# 1 endpoint, hold -4.6 ps at FF on 1 and 20 slew misses at SS (sign-off).
# The mend's repair counts pin loads only on the nets that it routes.

source flow/furlong/settings.tcl
set_thread_count $threads

read_db $::env(VT_INPUT)
source flow/furlong/corners.tcl
source flow/furlong/reports.tcl
source flow/furlong/extraction.tcl
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
read_own_extraction $build_dir/5_4_vt.spef
# Port delays count from the mean clock arrival, so the SDC follows the
# parasitics.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
stage_reports 5_4_vt_before

# Flavours from slowest to fastest
set ::vt_flavours {R L SL}
# Slack that a swap aims for beyond zero, in ps
set ::vt_margin 2.0

# The cell of the next flavour, or "" where there is none or the cell may
# not be swapped: sequential cells, clock tree cells and blocks keep theirs.
# For a slew miss at a flop's output, a flop may take a faster flavour
# (flops): on the sixth layout 2 of the 13 slew misses left at SS were on
# flops' QN outputs, and on its ECO database this stage then left 9 slew
# misses in place of 13. A launching flop may also take a slower flavour
# for a hold miss: the seventh layout's one hold miss left (-7.5 ps at FF)
# ran from a flop's QN straight to the next flop's scan input. Latches,
# clock gates and ties still keep theirs.
proc vt_next {inst step {flops 0}} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
    return ""
  }
  set flop [regexp {^(DFF|SDF)} $master]
  if {[regexp {^(DHL|DLL|ICG|ASYNC|TIE)} $master] || ($flop && !$flops)} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$flop && [[$iterm getMTerm] getName] eq "CLK"} continue
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set index [expr {[lsearch $::vt_flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::vt_flavours]} {
    return ""
  }
  set next $base[lindex $::vt_flavours $index]
  # The flops are on the don't-use list only so that repair adds none.
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $next] && !$flop} {
      return ""
    }
  }
  if {[[ord::get_db] findMaster $next] eq "NULL"} {
    return ""
  }
  return $next
}

set ::vt_swaps [dict create]

proc vt_swap {inst master} {
  set name [$inst getName]
  if {![dict exists $::vt_swaps $name]} {
    dict set ::vt_swaps $name [list [[$inst getMaster] getName] $master]
  } else {
    dict set ::vt_swaps $name [list [lindex [dict get $::vt_swaps $name] 0] $master]
  }
  replace_cell [get_cells [$inst getName]] $master
}

# Worst slack in ps, max (setup) or min (hold), over every corner
proc worst {kind} {
  return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}

# Slack in ps of the worst path to an endpoint pin
proc endpoint_slack {pin kind} {
  set ends [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
  if {![llength $ends]} {
    return 1e9
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Instances on a path end's data path, endpoint's first
proc path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    if {[sta::pin_direction $pin] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ni $insts} {
      lappend insts $inst
    }
  }
  return [lreverse $insts]
}

# Swaps cells on the paths to each failing endpoint, one at a time, faster
# for setup and slower for hold. A swap stays if it raises the endpoint's
# slack and leaves the other check's worst slack no lower than before (or at
# or above zero).
proc vt_mend {kind} {
  if {$kind eq "max"} {
    set step 1
    set other min
  } else {
    set step -1
    set other max
  }
  set swaps 0
  # Path objects do not outlive a change of the netlist, so only the
  # endpoints are kept, and each path is found again before its swaps.
  set pins [lmap path_end [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 500 \
    -endpoint_path_count 1] {$path_end pin}]
  foreach pin $pins {
    set path_end [lindex [find_timing_paths -to $pin -path_delay $kind -group_path_count 1] 0]
    set slack [expr {[$path_end slack] * 1e12}]
    foreach inst [path_insts $path_end] {
      if {$slack >= $::vt_margin} break
      while {$slack < $::vt_margin} {
        set next [vt_next $inst $step [expr {$kind eq "min"}]]
        if {$next eq ""} break
        set before [[$inst getMaster] getName]
        set other_before [worst $other]
        vt_swap $inst $next
        set new_slack [endpoint_slack $pin $kind]
        if {$new_slack <= $slack || [worst $other] < min(0.0, $other_before)} {
          vt_swap $inst $before
          break
        }
        set slack $new_slack
        incr swaps
      }
    }
    puts [format "vt %s: %s at %.1f ps" [expr {$kind eq "max" ? "setup" : "hold"}] [get_full_name $pin] $slack]
  }
  return $swaps
}

# Drivers of the pins over the slew limit, swapped faster while the pin's
# slew falls and hold stays as it was (or at or above zero)
proc vt_slew {} {
  set report [file tempfile path]
  close $report
  report_check_types -max_slew -violators > $path
  set file [open $path]
  set text [read $file]
  close $file
  file delete $path
  set swaps 0
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} continue
    if {[sta::pin_direction $pin] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {$driver eq ""} continue
    set cell [get_cells -quiet -of_objects $driver]
    if {$cell eq ""} continue
    lappend drivers [list [sta::sta_to_db_inst $cell] $pin]
  }
  foreach pair $drivers {
    lassign $pair inst pin
    while 1 {
      set next [vt_next $inst 1 1]
      if {$next eq ""} break
      set before [[$inst getMaster] getName]
      set slew [get_property $pin slew_max]
      set hold_before [worst min]
      vt_swap $inst $next
      if {[get_property $pin slew_max] >= $slew || [worst min] < min(0.0, $hold_before)} {
        vt_swap $inst $before
        break
      }
      incr swaps
    }
  }
  puts "vt slew: [llength $drivers] pins over the limit, $swaps swaps"
  return $swaps
}

puts [format "vt before: setup %.1f ps, hold %.1f ps, %d slew misses" [worst max] [worst min] \
  [sta::max_slew_violation_count]]
set setup_swaps [vt_mend max]
set slew_swaps [vt_slew]
set hold_swaps [vt_mend min]
# Hold swaps can take back setup that the first round gained.
incr setup_swaps [vt_mend max]
puts [format "vt after: setup %.1f ps, hold %.1f ps, %d slew misses; %d setup, %d slew and %d hold swaps on %d cells" \
  [worst max] [worst min] [sta::max_slew_violation_count] $setup_swaps $slew_swaps $hold_swaps [dict size $::vt_swaps]]
stage_reports 5_4_vt

# The list for eco_vt_apply.tcl: instance, master before, master after
set file [open $build_dir/5_4_vt_swaps.txt w]
dict for {name masters} $::vt_swaps {
  lassign $masters before after
  if {$before ne $after} {
    puts $file [list $name $before $after]
  }
}
close $file
