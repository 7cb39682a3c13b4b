# furlong scan chains of the top's own flops, stitched by location

# Chains 64 to 66 take the core_clk flops and chain 67 the cfg_clk flops, so
# that no chain mixes clocks. Chains 0 to 63 run through the tiles and are
# wired in the RTL. SDFH has only QN, so the data inverts at every flop.
set core_chains {64 65 66}
set cfg_chains {67}

# The clock port behind a flop's clock pin, through buffers and inverters
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
    if {[llength $inputs] != 1} break
    set net [lindex $inputs 0]
  }
  error "no clock port found behind [$flop getName]"
}

# Flops in snake order over bands of ten rows
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set domains [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  dict lappend domains [clock_port $inst] [list $inst $row [expr {$row % 2 ? -$x : $x}]]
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

# Removes a net that has no load left, with the cells that drove only it,
# back through their inputs
proc remove_dead_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    set used 0
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$iterm isSpecial] || [$other getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend inputs $other
      } elseif {[$iterm isOutputSignal]} {
        set used 1
      }
    }
    if {$used} continue
    puts "Scan stitch: [$driver getName] ([[$driver getMaster] getName]) drove only a tied scan output"
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
}

foreach {clock chains} [list core_clk $core_chains cfg_clk $cfg_chains] {
  set flops [lsort -integer -index 1 [lsort -integer -index 2 [dict get $domains $clock]]]
  set flops [lmap entry $flops {lindex $entry 0}]
  set length [expr {([llength $flops] + [llength $chains] - 1) / [llength $chains]}]
  foreach chain $chains {
    set members [lrange $flops 0 [expr {$length - 1}]]
    set flops [lrange $flops $length end]

    # A chain must not end on a synchronizer's first stage, whose output
    # would then also drive the scan output.
    if {[string match *sync_first* [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $previous
    }
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
    }

    # The RTL ties the scan output low until the chain exists. The tie and
    # its buffer go with the old net, or the netlist keeps them as a second
    # driver of the port.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
      remove_dead_driver $tied
    }
    $scan_out connect $previous
    puts "Scan chain $chain on $clock: [llength $members] flops"
  }
}
