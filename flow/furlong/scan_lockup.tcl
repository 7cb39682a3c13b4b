# furlong lockup latches on scan hops that will cross branches of the clock tree

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The scan flop that drives this SI net through buffers and inverters
proc launching_flop {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The tree builder clusters sinks by location, so a hop longer than a leaf
# cluster runs between branches. The latches are added before the tree, so
# that the builder balances them with the flops.
set hops {}
foreach flop [$block getInsts] {
  if {![string match SDFH* [[$flop getMaster] getName]]} continue
  set launch [launching_flop [[$flop findITerm SI] getNet]]
  if {$launch eq ""} continue
  lassign [$flop getLocation] x y
  lassign [$launch getLocation] launch_x launch_y
  set length [expr {double(abs($x - $launch_x) + abs($y - $launch_y)) / $dbu}]
  if {$length > $lockup_hop_length} {
    lappend hops [list $flop $launch]
  }
}

set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set lockups 0
foreach hop $hops {
  lassign $hop flop launch
  set scan_in [$flop findITerm SI]
  set data [$scan_in getNet]
  set latch [odb::dbInst_create $block $latch_master scan_lockup_$lockups]
  $latch setLocation {*}[$launch getLocation]
  $latch setPlacementStatus PLACED
  set latched [odb::dbNet_create $block scan_lockup_${lockups}_q]
  $scan_in disconnect
  [$latch findITerm D] connect $data
  [$latch findITerm Q] connect $latched
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  $scan_in connect $latched
  incr lockups
}
puts "scan: $lockups lockup latches on hops longer than $lockup_hop_length um"
