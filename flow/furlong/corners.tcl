# furlong timing views of both corners: cells, SRAMs and the tile

define_corners slow fast
foreach corner {slow fast} process {SS FF} tile_lib [list $tile_lib_ss $tile_lib_ff] {
  foreach lib [corner_libs $process] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $tile_lib
}

# Mean insertion delay of the tile's tree at SS and FF, from the tile's
# latest clock report
proc tile_insertion {folder} {
  set reports [lsort -dictionary [glob -nocomplain $folder/*_clock.rpt]]
  if {![llength $reports]} {
    error "no clock report of the tile in $folder"
  }
  set file [open [lindex $reports end]]
  set text [read $file]
  close $file
  foreach corner {slow fast} {
    if {![regexp -line "^$corner\\s+\\d+\\s+(\[0-9.\]+)" $text -> mean($corner)]} {
      error "no $corner mean insertion delay in [lindex $reports end]"
    }
  }
  return [list $mean(slow) $mean(fast)]
}
