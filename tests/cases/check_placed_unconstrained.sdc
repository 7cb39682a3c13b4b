# Bad input for flow/common/check_placed.tcl: the result chain outputs have no budget

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_case_analysis 0 [get_ports scan_en]

set_input_delay -clock core_clk 700 [get_ports {stream_in_* result_in_* core_rst_n tile_index* scan_in*}]
set_output_delay -clock core_clk 700 [get_ports {stream_out_* scan_out*}]
