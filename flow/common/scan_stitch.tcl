# Scan chain stitching by location
#
# scan_in[k] feeds the first SI of chain k, each QN feeds the next SI, and the
# last QN drives scan_out[k]. SDFH has only QN, so the data inverts at every
# flop of a chain. Whatever tied scan_out low before is removed. Each scan
# port gets a buffer, as every other port got one before placement.

set block [ord::get_db_block]

proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_logic $input
    }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A port buffer, placed on a flop of its chain until detailed placement
proc add_buffer {name input output flop} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
}

# Flops by chain
# The flops are cut by x into one column for each chain, of equal counts. A
# chain climbs the west half of its column and comes down the east half,
# each in a snake over bands of ten rows, so that both ends lie near the
# scan pins on the south edge.
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[$inst getLocation]]
  }
}
set flops [lsort -integer -index 1 $flops]
set length [expr {([llength $flops] + $chains - 1) / $chains}]

proc snake {flops band direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $inst [expr {$direction * $row}] [expr {$row % 2 ? -$x : $x}]]
  }
  return [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
}

# Chains
for {set chain 0} {$chain < $chains} {incr chain} {
  set column [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $column] / 2}]
  set order [concat [snake [lrange $column 0 [expr {$half - 1}]] $band 1] \
    [snake [lrange $column $half end] $band -1]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  add_buffer "scan_in_buffer_$chain" $port_net $previous [lindex $order 0 0]
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    remove_dead_logic $tied
  }
  set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  add_buffer "scan_out_buffer_$chain" $previous $port_net [lindex $entry 0]
  $scan_out connect $port_net
  puts "Scan chain $chain: [llength $order] flops"
}
