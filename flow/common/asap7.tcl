# ASAP7 cell views for the project's OpenROAD stages
#
# Reads the Liberty of every corner in $corners (default: slow and fast) and
# sets $platform, $cell_lefs and $dont_use_cells. A stage that starts from a
# netlist reads $cell_lefs itself, since a database already holds them.
# LVT is the default flavour. SLVT is loaded too and left to timing repair.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
if {![info exists corners]} {
  set corners {slow fast}
}
source $platform/liberty_suppressions.tcl

set cell_lefs [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Liberty by corner
set process [dict create slow SS typical TT fast FF]
define_corners {*}$corners
foreach corner $corners {
  set p [dict get $process $corner]
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${p}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${p}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${p}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${p}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${p}_nldm_220123.lib
  }
}

# The platform's list, and DFFHQx4, which has no scan twin. Scan flops and
# clock gates are only placed on purpose.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
