# furlong physical stages, settings of every stage (sizes in um)

# Run
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set build_dir build/furlong
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L R SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set sram_masters {fakeram7_256x256 fakeram_256x64 fakeram_256x128}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# Liberty by corner, standard cells of every Vt and the SRAMs
proc corner_libs {corner} {
  global platform_dir vt_tags sram_masters
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach master $sram_masters {
    lappend libs $platform_dir/lib/NLDM/$master.lib
  }
  return $libs
}

# Inputs from synthesis and from the tile
set netlist $::env(FURLONG_NETLIST)
set tile_lef $::env(FURLONG_TILE_LEF)
set tile_lib_ss $::env(FURLONG_TILE_LIB_SS)
set func_sdc constraints/furlong_func.sdc

# Floorplan
# The tile arrays set the die. Strips carry the chain turn (west) and the
# stream entry (east), about 600 vertical nets each on M3, M5 and M7.
set strip_width 15.0
set tile_channel 6.0
set macro_halo 1.0
# The band holds the 84 um SRAMs with 3 um to the tile rows on each side.
set band_margin 3.0
# Each SRAM pair faces one logic channel with both pin edges.
set sram_channel 14.0
set sram_gap 2.0
# The pixel column takes the 513 bus bits, two M7 tracks apart on the tracks
# the power straps leave free, about 82 um.
set pixel_column_width 86.0
# Edge pins on M6 met the M6 power straps at the east edge (12 spacing
# errors in the first route), so they use M4 alone.
set io_hor_layers {M4}
set io_ver_layer M7
set tap_distance 25

# Routing
set min_routing_layer M2
set max_routing_layer M7
# The clock's trunk nets take M6 and M7 alone. On M4 to M7 the router put
# the tile tree's edge branches on M4 in one place and M6 in another, and the
# tile clock pins spread over 75 ps on the routed layout. M5 to M7 gave 1,001
# overflow on the global route against 275, and later clocks at the east
# strip's port registers.
set min_clock_layer M6

# Power grid
# A pitch is that of one rail. VDD and VSS straps alternate at half of it.
set rail_pitch 0.54
set m5_pitch 5.4
set m6_pitch 5.4
set m7_pitch 10.8
set m7_width 0.544
set m8_pitch 10.8
set m8_width 1.6
set m9_pitch 50.0
set m9_width 1.6
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Placement
set place_density 0.62
# Long nets get repeaters every 100 um. Unbuffered, the global router took
# the band's long nets over the tiles and left 50k overflow on M5.
set max_wire_length 100
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Clock tree
# BUFx12 on M5 gave about 300 ps of insertion at this size. The tile's
# insertion delay comes from its latest clock report.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
# The descriptor port registers stand in a line along the east edge, and a
# leaf cluster of 50 um there took 85 ps at FF.
set cluster_size 20
set cluster_diameter 30
set tile_lib_ff $::env(FURLONG_TILE_LIB_FF)
set tile_reports $::env(FURLONG_TILE_REPORTS)

# Global route
# A small derating of every layer leaves room for the detailed router's vias.
set routing_adjustment 0.15

# Finish
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
# A leaf cluster of the tree spans about 20 um, so longer scan hops get a
# lockup latch.
set lockup_hop_length 20.0
# A BUFx4 ahead of an SRAM clock pin at SS
set sram_buffer_delay 20.0
set congestion_iterations 10
# Timing repair after global routing, with incremental rerouting of the
# changed nets
set grt_repair 1
