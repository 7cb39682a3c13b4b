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

# Flops in the order of a Hilbert curve
# The domain's flops are cut into squares as tall as their own spread, one
# after the other along the band, and each square is walked by a Hilbert
# curve that enters at its lower left and leaves at its lower right. A snake
# over rows of the whole band gave hops of up to 350 um where a row crossed
# the SRAMs, which then needed lockup latches and long buffered wires.
proc hilbert_index {order x y} {
  set index 0
  for {set side [expr {$order / 2}]} {$side > 0} {set side [expr {$side / 2}]} {
    set rx [expr {($x & $side) > 0}]
    set ry [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$order - 1 - $x}]
        set y [expr {$order - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc curve_order {flops} {
  set order 64
  set xs [lmap inst $flops {lindex [$inst getLocation] 0}]
  set ys [lmap inst $flops {lindex [$inst getLocation] 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_low + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y_low + 1}]
  set keyed {}
  foreach inst $flops x $xs y $ys {
    # Squares run along the longer side.
    set along [expr {$width >= $height ? $x - $x_low : $y - $y_low}]
    set across [expr {$width >= $height ? $y - $y_low : $x - $x_low}]
    set side [expr {min($width, $height)}]
    set square [expr {$along / $side}]
    set u [expr {min($order - 1, ($along - $square * $side) * $order / $side)}]
    set v [expr {min($order - 1, $across * $order / $side)}]
    lappend keyed [list $inst [expr {$square * $order * $order + [hilbert_index $order $u $v]}]]
  }
  return [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
}

set domains [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_port $inst] $inst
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

# Ends of a chain that is already stitched: the net into its first flop,
# behind the port's input buffer, and the pin that takes its last flop's
# output, ahead of the port's output buffer
proc chain_head {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL"} {
        set next [$output getNet]
      }
    }
    set net $next
  }
  error "scan chain $chain: no first flop behind scan_in"
}

proc chain_tail {chain} {
  set sink [$::block findBTerm "scan_out\[$chain\]"]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    set loads [llength [[$sink getNet] getBTerms]]
    foreach iterm [[$sink getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq ""} break
    # A buffer that also drives other loads carries the flop's function as
    # well, so the chain's end is the pin below it. The timing-driven
    # placement buffers some last flops' outputs, and moving such a buffer
    # to the new last flop rewired its other loads.
    if {[string match SDFH* [[$driver getMaster] getName]] || $loads > 1 ||
        ![string match BUF* [[$driver getMaster] getName]]} {
      return $sink
    }
    set sink [$driver findITerm A]
  }
  error "scan chain $chain: no last flop ahead of scan_out"
}

# The source of a net through buffers: the driving pin of the first other
# cell, or the port
proc logical_source {net} {
  set key [$net getId]
  if {[dict exists $::net_sources $key]} {
    return [dict get $::net_sources $key]
  }
  set source [trace_source $net]
  dict set ::net_sources $key $source
  return $source
}

proc trace_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [lmap bterm [$net getBTerms] {$bterm getName}]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Sources of every input pin and output port apart from the scan path
proc functional_sources {} {
  set ::net_sources [dict create]
  set sources [dict create]
  foreach inst [$::block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || $net eq "NULL"} continue
      dict set sources "[$inst getName]/[[$iterm getMTerm] getName]" [logical_source $net]
    }
  }
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    dict set sources [$bterm getName] [logical_source [$bterm getNet]]
  }
  return $sources
}

# Removes buffers left without loads when a chain is stitched again, back
# through their inputs. Flops keep their outputs.
proc remove_dead_buffers {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [$driver findITerm A] eq "NULL"} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbNet_destroy $net
  odb::dbInst_destroy $driver
  if {$input ne "NULL"} {
    remove_dead_buffers $input
  }
}

# The flow stitches twice: after a first rough placement, and again once the
# registers have their places, keeping the port buffers at each chain's ends.
set restitch [info exists scan_restitch]
if {$restitch} {
  set sources_before [functional_sources]
}
foreach {clock chains} [list core_clk $core_chains cfg_clk $cfg_chains] {
  set flops [curve_order [dict get $domains $clock]]
  set length [expr {([llength $flops] + [llength $chains] - 1) / [llength $chains]}]
  set old_nets {}
  if {$restitch} {
    set ends [dict create]
    foreach chain $chains {
      dict set ends $chain [list [chain_head $chain] [chain_tail $chain]]
    }
    foreach flop $flops {
      set scan_pin [$flop findITerm SI]
      if {[$scan_pin getNet] ne "NULL"} {
        lappend old_nets [[$scan_pin getNet] getName]
      }
      $scan_pin disconnect
    }
  }
  set hops {}
  foreach chain $chains {
    set members [lrange $flops 0 [expr {$length - 1}]]
    set flops [lrange $flops $length end]

    # A chain must not end on a synchronizer's first stage, whose output
    # would then also drive the scan output.
    if {[string match *sync_first* [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    if {$restitch} {
      lassign [dict get $ends $chain] previous tail
    } else {
      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set previous [$scan_in getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
      }
    }
    set last ""
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
      if {$last ne ""} {
        lassign [$flop getLocation] x y
        lassign [$last getLocation] last_x last_y
        lappend hops [expr {double(abs($x - $last_x) + abs($y - $last_y)) / $dbu}]
      }
      set last $flop
    }

    if {$restitch} {
      $tail disconnect
      $tail connect $previous
    } else {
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
    }
    puts "Scan chain $chain on $clock: [llength $members] flops"
  }
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_dead_buffers $net
    }
  }
  set hops [lsort -real $hops]
  puts [format "Scan hops on %s: median %.1f um, longest %.1f um, %d over 20 um" $clock \
    [lindex $hops [expr {[llength $hops] / 2}]] [lindex $hops end] [llength [lmap hop $hops {expr {$hop > 20 ? 1 : [continue]}}]]]
}

# Stitching again must leave every other pin on the source that it had.
if {$restitch} {
  set changed 0
  set sources_after [functional_sources]
  dict for {pin source} $sources_after {
    if {![dict exists $sources_before $pin] || [dict get $sources_before $pin] ne $source} {
      puts "Scan stitch: $pin now from $source"
      incr changed
    }
  }
  if {$changed || [dict size $sources_after] != [dict size $sources_before]} {
    error "scan stitch: $changed pins outside the scan path changed their source"
  }
  puts "Scan stitch: [dict size $sources_before] pins outside the scan path keep their sources"
}
