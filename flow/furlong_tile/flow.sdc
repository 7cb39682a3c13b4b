# furlong_tile constraints for the flow's own stages (ps, fF)
#
# The functional clock with scan_en left free, so that repair also sees the
# scan enable tree and the shift paths. Sign-off reads the mode files instead.

create_clock -name core_clk -period 1000 [get_ports core_clk]

source constraints/furlong_tile_common.sdc

# Scan ports
# scan_in and scan_out get the functional budgets, which are the tighter ones.
# scan_en switches only between shift and capture, on the 10 ns shift clock,
# so it gets the shift budget and ten functional cycles for setup. Its hold
# check stays at the same edge.
set_input_delay {*}$outside -max 700 [get_ports scan_in*]
set_input_delay {*}$outside -min 5 [get_ports scan_in*]
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 5 [get_ports scan_en]
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
