# furlong, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Clock slew
# Flop clock pins stay in the low-slew range of the characterized tables.
set_max_transition 60 -clock_path [all_clocks]

# Scan shift is off in this mode, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical-only, so their delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram_256x128}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Descriptor-in
set outside [at_mean_arrival core_clk]
set descriptor_in [get_ports {desc_valid desc_first desc_last desc_empty desc_data[*]}]
set_input_delay {*}$outside -max 450 $descriptor_in
set_input_delay {*}$outside -min 0 $descriptor_in
set_output_delay {*}$outside -max 450 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# Homography-out
set homography_out [get_ports {homography_valid homography_last homography_data[*]}]
set_output_delay {*}$outside -max 400 $homography_out
set_output_delay {*}$outside -min 0 $homography_out
set_input_delay {*}$outside -max 400 [get_ports homography_ready]
set_input_delay {*}$outside -min 0 [get_ports homography_ready]

# Pixel bus
set pixel_in [get_ports {pixel_in_valid pixel_in_data[*]}]
set pixel_out [get_ports {pixel_out_valid pixel_out_data[*]}]
set_input_delay {*}$outside -max 500 $pixel_in
set_input_delay {*}$outside -min 0 $pixel_in
set_output_delay {*}$outside -max 500 $pixel_out
set_output_delay {*}$outside -min 0 $pixel_out

# Register port
set outside [at_mean_arrival cfg_clk]
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 2000 $register_in
set_input_delay {*}$outside -min 0 $register_in
set_output_delay {*}$outside -max 2000 $register_out
set_output_delay {*}$outside -min 0 $register_out

# Resets
# Both resets are asynchronous at the pin and enter a two-flop synchronizer of
# their own clock. We bound them to one core_clk period and drop the hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Scan ports
# Chains 0 to 66 run on core_clk, chain 67 on cfg_clk alone. The ports keep
# the shift mode's budget of 2500 ps outside the block.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 67} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 2500 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 2500 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 2500 [get_ports {scan_in[67]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[67]}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[67]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[67]}]

# The scan ports switch only on the 10 ns shift clock, so their paths get ten
# core_clk cycles (two cfg_clk cycles on chain 67) for setup, and keep their
# hold check at the launch edge.
set_multicycle_path 10 -setup -from $core_scan_in
set_multicycle_path 9 -hold -from $core_scan_in
set_multicycle_path 10 -setup -to $core_scan_out
set_multicycle_path 9 -hold -to $core_scan_out
set_multicycle_path 2 -setup -from [get_ports {scan_in[67]}]
set_multicycle_path 1 -hold -from [get_ports {scan_in[67]}]
set_multicycle_path 2 -setup -to [get_ports {scan_out[67]}]
set_multicycle_path 1 -hold -to [get_ports {scan_out[67]}]

# Register bridge crossings
# Request and acknowledge pass two-flop synchronizers, and address, write data
# and read data are held stable while they are qualified. We bound every path
# between the clocks to one core_clk period, so that the held words settle long
# before the synchronized handshake samples them, and drop the hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
