# ASAP7 Liberty of one corner for the project's own timing checks, in sta or openroad

# Reads every Vt of the standard cells, the SRAMs and any extra views at one
# corner (SS, TT or FF). The clock gate's falling arc carries a condition that
# disables its default arc once SE or ENA is held at 1, so a gate held open in
# shift mode would pass no rising edge. The sequential files are therefore
# read from copies without that condition, written under $folder.
proc read_corner_libraries {corner folder {extra {}}} {
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  if {$corner ni {SS TT FF}} {
    error "unknown corner $corner"
  }
  file mkdir $folder
  # The platform's note on timing groups from output pins (STA-1212)
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend files $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz

    set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set copy $folder/$name
    if {![file exists $copy]} {
      set stream [open $nldm/$name]
      set text [read $stream]
      close $stream
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$count == 0} {
        error "no clock gate arc to mend in $name"
      }
      set stream [open $copy.tmp w]
      puts -nonewline $stream $text
      close $stream
      file rename -force $copy.tmp $copy
    }
    lappend files $copy
  }
  foreach macro {fakeram7_256x256 fakeram_256x64 fakeram_256x128} {
    lappend files $nldm/$macro.lib
  }
  foreach path [concat $files $extra] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
    read_liberty $path
  }
}

# Stands in for set_max_transition while an SDC is read, and keeps the limit
# that each clock gets with -clock_path in ::clock_slew_limits.
proc record_clock_slew_limits {} {
  set ::clock_slew_limits {}
  if {[info commands ::sta_checks_set_max_transition] eq ""} {
    rename ::set_max_transition ::sta_checks_set_max_transition
  }
  proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
      lassign [lsearch -all -inline -not -regexp $args {^-}] value clocks
      foreach clock $clocks {
        set name [expr {[sta::is_object $clock] ? [sta::get_name $clock] : $clock}]
        if {![dict exists $::clock_slew_limits $name] || $value < [dict get $::clock_slew_limits $name]} {
          dict set ::clock_slew_limits $name $value
        }
      }
    }
    uplevel 1 [list ::sta_checks_set_max_transition {*}$args]
  }
}
