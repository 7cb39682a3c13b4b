# furlong tiles during global routing
#
# The global router takes the layer above a macro's top obstruction as
# blocked too, which left no vertical layer over the tiles and put the pixel
# bus on M3 and M5 there (287k overflow). While the top is routed globally,
# the tiles take a copy of their abstract without the M6 obstruction, and M6
# is blocked over the whole tile by adjustment instead, so that M7 stays free
# as it is. A band left open inside the tiles' edges gave guides there that
# the detailed router could only follow through the obstruction.

proc use_tile_routing_copy {} {
  global tile_lef tile_lib_ss tile_lib_ff build_dir block dbu
  set lef [open $tile_lef]
  set abstract [read $lef]
  close $lef
  regsub -all {furlong_tile} $abstract furlong_tile_grt abstract
  regsub {(\n\s*OBS\M.*?)\n\s*LAYER M6 ;\n\s*RECT[^\n]*} $abstract {\1} abstract
  set copy $build_dir/furlong_tile_grt.lef
  set file [open $copy w]
  puts -nonewline $file $abstract
  close $file
  read_lef $copy

  # The timer needs a view of the copy with the same arcs.
  foreach corner {slow fast} view [list $tile_lib_ss $tile_lib_ff] {
    set file [open $view]
    set liberty [read $file]
    close $file
    regsub -all {furlong_tile} $liberty furlong_tile_grt liberty
    set copy $build_dir/furlong_tile_grt_$corner.lib
    set file [open $copy w]
    puts -nonewline $file $liberty
    close $file
    read_liberty -corner $corner $copy
  }

  set tile_master [[ord::get_db] findMaster furlong_tile]
  set route_master [[ord::get_db] findMaster furlong_tile_grt]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} continue
    $inst swapMaster $route_master
    set box [$inst getBBox]
    set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {expr {double($value) / $dbu}}] -layer M6 -adjustment 1.0
  }
}

proc restore_tile_abstract {} {
  global block
  set tile_master [[ord::get_db] findMaster furlong_tile]
  set route_master [[ord::get_db] findMaster furlong_tile_grt]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $route_master} {
      $inst swapMaster $tile_master
    }
  }
  odb::dbLib_destroy [$route_master getLib]
}
