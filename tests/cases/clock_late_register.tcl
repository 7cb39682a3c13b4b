# Bad input for check_clocks: a copy of the tile with ten buffers ahead of the
# clock pin of the register that drives stream_out_data[0], which puts that
# port register far from the mean arrival and widens the skew

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Back from the port through single-input cells to the register
set net [[$block findBTerm "stream_out_data\[0\]"] getNet]
set register ""
for {set depth 0} {$depth < 8 && $register eq ""} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} break
  if {[$driver findITerm CLK] ne "NULL"} {
    set register $driver
    break
  }
  set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] != 1} break
  set net [[lindex $inputs 0] getNet]
}
if {$register eq ""} {
  puts "clock_late_register: no register found behind stream_out_data\[0\]"
  exit 2
}
puts "clock_late_register: delaying the clock of [$register getName]"

set clock_pin [$register findITerm CLK]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$register getLocation] x y
set net [$clock_pin getNet]
$clock_pin disconnect
for {set index 0} {$index < 10} {incr index} {
  set buffer [odb::dbInst_create $block $master case_clock_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block case_clock_delay_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
write_db $::env(CASE_OUT)
