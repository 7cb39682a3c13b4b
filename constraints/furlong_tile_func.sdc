# furlong_tile functional mode (ps, fF)

create_clock -name core_clk -period 1000 [get_ports core_clk]

# scan_en is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

source constraints/furlong_tile_common.sdc

# Scan ports
# scan_out follows the last register of its chain, which is a functional
# register, so the scan ports get the chain budgets in this mode too.
set_input_delay {*}$outside -max 700 [get_ports scan_in*]
set_input_delay {*}$outside -min 5 [get_ports scan_in*]
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
