# furlong, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Clock slew
# Flop clock pins stay in the low-slew range of the characterized tables.
set_max_transition 60 -clock_path [all_clocks]

# Scan shift is on in this mode, so every chain shifts from scan_in to scan_out.
set_case_analysis 1 [get_ports scan_en]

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

# Port budgets
# While the chains shift, every port has a quarter of the 10 ns period outside
# the block, counted from the clock of the logic behind it.
set core_inputs [get_ports {desc_valid desc_first desc_last desc_empty desc_data[*] homography_ready pixel_in_valid pixel_in_data[*]}]
set core_outputs [get_ports {desc_ready homography_valid homography_last homography_data[*] pixel_out_valid pixel_out_data[*]}]
set cfg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set cfg_outputs [get_ports {reg_ack reg_rdata[*]}]

# Scan chains 0 to 66 run on core_clk, chain 67 on cfg_clk alone
for {set chain 0} {$chain < 68} {incr chain} {
  set side [expr {$chain < 67 ? "core" : "cfg"}]
  lappend ${side}_inputs [get_ports "scan_in\[$chain\]"]
  lappend ${side}_outputs [get_ports "scan_out\[$chain\]"]
}

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 2500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 2500 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 2500 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# Resets
# Both resets are asynchronous at the pin and enter a two-flop synchronizer of
# their own clock. We bound them to one core_clk period and drop the hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Register bridge crossings
# The clocks stay asynchronous while shifting. Chain 67 keeps to cfg_clk, so
# these paths carry only the bridge's handshake and held words, bounded as in
# the functional mode.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
