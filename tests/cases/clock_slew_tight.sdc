# Bad input for check_clocks: the tile's functional constraints with a clock
# slew limit that the tree cannot meet

source constraints/furlong_tile_func.sdc
set_max_transition 20 -clock_path [all_clocks]
