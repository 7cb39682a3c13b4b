# Placed-database checks: one mode's constraints, the macros and the supplies

# A failed check exits with 1, an input that can't be read with 2
proc quit {code message} {
  puts "check_placed: $message"
  exit $code
}

set failures 0
proc result {passed name detail} {
  puts [format "%-5s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc sample {names} {
  if {![llength $names]} {
    return ""
  }
  set more [expr {[llength $names] > 5 ? " and [expr {[llength $names] - 5}] more" : ""}]
  return ": [join [lrange $names 0 4] {, }]$more"
}

# Inputs
# openroad passes no arguments to a script, so they come from the environment.
# CHECK_SDC names one mode's SDC, because a session holds one set of
# constraints. CHECK_LAYOUT=0 leaves out the macros and supplies, for the
# sessions of the further modes.
if {![info exists ::env(CHECK_DB)]} {
  quit 2 "CHECK_DB is not set"
}
set database $::env(CHECK_DB)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : ""}]
set extra_libs [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : ""}]
set layout [expr {![info exists ::env(CHECK_LAYOUT)] || $::env(CHECK_LAYOUT)}]
foreach path [concat [list $database] $sdc $extra_libs] {
  if {![file readable $path]} {
    quit 2 "cannot read $path"
  }
}

if {[catch {read_db $database} message]} {
  quit 2 "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  quit 2 "$database holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "check_placed: [$block getName] in $database[expr {$sdc eq "" ? "" : ", mode $sdc"}]"

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

# Macros
# Every BLOCK instance must be fixed (FIRM, or LOCKED), inside the core, on the
# manufacturing grid and clear of every other instance.
if {$layout} {
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set wrong {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set status [$macro getPlacementStatus]
    if {$status ni {FIRM LOCKED}} {
      lappend wrong "$name is $status"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend wrong "$name leaves the core"
    }
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$value % $grid} {
        lappend wrong "$name off the [expr {double($grid) / $dbu}] um grid"
        break
      }
    }
    foreach other [concat $macros $cells] {
      if {$other eq $macro} continue
      set near [$other getBBox]
      if {[$near xMax] > [$box xMin] && [$near xMin] < [$box xMax]
          && [$near yMax] > [$box yMin] && [$near yMin] < [$box yMax]} {
        lappend wrong "$name overlaps [$other getName]"
      }
    }
  }
  set masters [lsort -unique [lmap macro $macros {[$macro getMaster] getName}]]
  result [expr {![llength $wrong]}] macros \
    "[llength $macros] macros[expr {[llength $masters] ? " ([join $masters {, }])" : ""}], [llength $wrong] problems[sample $wrong]"
}

# Supplies
# The rules stored with the database are applied first, so that a cell that
# no rule reaches shows up here.
if {$layout} {
  if {![llength [$block getGlobalConnects]]} {
    result 0 supplies "the database holds no global connection rules"
  }
  global_connect

  set loose {}
  set bare {}
  foreach inst [concat $cells $macros] {
    set kinds {}
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      lappend kinds $kind
      set net [$iterm getNet]
      set expected [dict get {POWER VDD GROUND VSS} $kind]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
      }
    }
    if {"POWER" ni $kinds || "GROUND" ni $kinds} {
      lappend bare [$inst getName]
    }
  }
  result [expr {![llength $loose]}] supplies \
    "[llength $loose] supply pins off VDD and VSS among [expr {[llength $cells] + [llength $macros]}] instances[sample $loose]"
  result [expr {![llength $bare]}] supplies "[llength $bare] instances without a power and a ground pin[sample $bare]"

  # After global placement the cells are not on the rows yet, and the grid
  # checker would call every one of them unconnected. It then checks the grid
  # with the fixed instances alone.
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend rows $y [list $x [[$row getBBox] xMax] [[$row getSite] getWidth]]
  }
  set off 0
  foreach inst $cells {
    if {[$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set on_row 0
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        lassign $span left right step
        if {$x >= $left && $x < $right && ($x - $left) % $step == 0} {
          set on_row 1
          break
        }
      }
    }
    if {!$on_row} {
      incr off
    }
  }
  set options {}
  if {$off} {
    set options -floorplanning
    puts "note  supplies       $off of [llength $cells] cells lie off the rows (global placement), so the grid is checked with the fixed instances only"
  }
  foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
      result 0 grid "$net does not exist"
      continue
    }
    set failed [catch {check_power_grid -net $net {*}$options} message]
    result [expr {!$failed}] grid "$net [expr {$failed ? "is not connected: $message" : "is connected"}]"
  }
}

# Liberty at the slow corner
# The kit's clock gates carry a condition on their falling CLK to GCLK arc
# that stops the rising edge too once scan_en is a constant, which leaves every
# gated register unclocked in shift mode. The sequential libraries are
# therefore read through a copy without that condition.
if {$sdc ne ""} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  suppress_message STA 1212
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
      if {$group ne "SEQ"} {
        read_liberty $lib
        continue
      }
      set file [open $lib]
      set text [read $file]
      close $file
      regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
      set copy [file tempfile copy_path [file tail $lib]]
      puts -nonewline $copy $text
      close $copy
      read_liberty $copy_path
      file delete $copy_path
    }
  }
  foreach macro [lsort -unique [lmap macro $macros {[$macro getMaster] getName}]] {
    if {[file exists $lib_dir/$macro.lib]} {
      read_liberty $lib_dir/$macro.lib
    }
  }
  foreach lib $extra_libs {
    read_liberty $lib
  }

  # Every cell with signal pins needs a timing view, or its paths vanish
  # without a warning.
  set missing {}
  foreach master [lsort -unique [lmap inst [concat $cells $macros] {[$inst getMaster] getName}]] {
    set signal 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {$signal && [sta::find_liberty_cell $master] eq "NULL"} {
      lappend missing $master
    }
  }
  result [expr {![llength $missing]}] views "[llength $missing] masters without Liberty[sample $missing]"
}

# Constraints
# read_sdc only warns about an object that matches nothing, so its messages
# are captured and the unmatched ones counted.
if {$sdc ne ""} {
  set unmatched_ids {0349 0351 0354 0361 0363 0366 0471 0472 0473}
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set messages [utl::redirectStringEnd]
  if {$failed} {
    puts $messages
    result 0 sdc "cannot read $sdc: $message"
    quit 1 "$failures checks failed in $database"
  }
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {![regexp {^\[WARNING STA-(\d+)\] (.*)$} $line -> id text]} continue
    if {$id in $unmatched_ids || [string match "*not found*" $text]} {
      lappend unmatched [string trimright $text .]
    } else {
      puts "note  sdc            $line"
    }
  }
  result [expr {![llength $unmatched]}] unmatched "[llength $unmatched] constraints match nothing[sample $unmatched]"

  # Scan inputs of a database whose chains are not stitched yet have no
  # driver. They are counted apart, and only while no chain is stitched.
  set floating {}
  set stitched 0
  foreach inst $cells {
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    set driven 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driven 1
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driven 1
        }
      }
    }
    if {$driven} {
      incr stitched
    } else {
      dict set floating [string map {\\ {}} [$inst getName]]/SI 1
    }
  }
  if {$stitched} {
    set floating {}
  }

  # An asynchronous input may be bounded by set_max_delay alone, with no input
  # delay, and its first register then has no other check. Such a port or pin
  # passes when every path from or to it is bounded.
  proc max_delay_only {option names} {
    lmap name $names {
      set object [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
      set ends [sta::find_timing_paths $option $object -path_delay max -group_path_count 1000 -endpoint_path_count 1]
      set loose [lmap end $ends {expr {[$end is_path_delay] ? [continue] : $end}}]
      expr {[llength $ends] && ![llength $loose] ? $name : [continue]}
    }
  }

  # check_setup by kind, in the order of sta::check_timing_cmd's flags
  set kinds {
    input_delay "inputs without set_input_delay"
    output_delay "outputs without set_output_delay"
    clocks "register clock pins with more than one clock"
    clock "register clock pins without a clock"
    endpoints "unconstrained endpoints"
    loops "combinational loops"
    generated "generated clocks that do not reach their master"
  }
  set position 0
  foreach {kind text} $kinds {
    set flags [lrepeat 7 0]
    lset flags $position 1
    incr position
    set found {}
    foreach finding [sta::check_timing_cmd {*}$flags] {
      lappend found {*}[lrange $finding 1 end]
    }
    if {$kind eq "endpoints" && [dict size $floating]} {
      set waiting [llength [lmap name $found {expr {[dict exists $floating $name] ? $name : [continue]}}]]
      set found [lmap name $found {expr {[dict exists $floating $name] ? [continue] : $name}}]
      puts "note  endpoints      $waiting scan inputs wait for the chains to be stitched"
    }
    if {$kind in {input_delay endpoints}} {
      set bounded [max_delay_only [expr {$kind eq "input_delay" ? "-from" : "-to"}] $found]
      set found [lmap name $found {expr {$name in $bounded ? [continue] : $name}}]
      if {[llength $bounded]} {
        puts [format "note  %-14s %s" $kind "[llength $bounded] are bounded by set_max_delay alone[sample $bounded]"]
      }
    }
    result [expr {![llength $found]}] $kind "[llength $found] $text[sample $found]"
  }
}

if {$failures} {
  quit 1 "$failures checks failed in $database"
}
puts "check_placed: [$block getName] passes"
