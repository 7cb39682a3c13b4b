# furlong_tile scan shift mode (ps, fF)

create_clock -name core_clk -period 10000 [get_ports core_clk]

# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

source constraints/furlong_tile_common.sdc

# Scan ports
# The top wires scan_in and scan_out straight to its own scan pins, so half of
# the 10 ns shift cycle is left to it on each side.
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 5 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
