# Bad input for flow/common/check_placed.tcl: a placed furlong_tile with a loose SRAM and stray supply pins
#
# Reads CASE_DB and writes CASE_OUT.

read_db $::env(CASE_DB)
set block [ord::get_db_block]
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

# An SRAM that is only PLACED, across the south-west core corner and over the cells
set sram [odb::dbInst_create $block [[ord::get_db] findMaster fakeram_256x64] loose_sram]
$sram setLocation 500 500
$sram setPlacementStatus PLACED

# No rule reaches the SRAM's ground pin, and one cell's power pin is on a net of its own
foreach rule [$block getGlobalConnects] {
  if {[[$rule getNet] getName] eq "VSS"} {
    odb::dbGlobalConnect_destroy $rule
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
    [$inst findITerm VDD] connect [odb::dbNet_create $block stray_vdd]
    break
  }
}

write_db $::env(CASE_OUT)
