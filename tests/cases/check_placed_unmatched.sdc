# Bad input for flow/common/check_placed.tcl: a budget on a port that furlong_tile does not have

source constraints/furlong_tile_func.sdc

set_output_delay {*}$outside -max 700 [get_ports result_out_valid]
set_output_delay {*}$outside -min 0 [get_ports result_out_valid]
