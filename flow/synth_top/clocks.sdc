# Clocks for the top's synthesis (ps)
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
