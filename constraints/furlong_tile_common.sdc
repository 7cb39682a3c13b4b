# furlong_tile constraints shared by all modes (ps, fF), sourced after create_clock and the mode's case analysis

# core_clk
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Clock slew
# 60 ps keeps the flops' clock pins in the low-slew range of the
# characterized tables.
set_max_transition 60 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# A neighbour tile or the top drives every input through a small buffer. The
# timing views are written without driving cells, because write_timing_model
# would add the clock driver's delay to every arc of the view.
if {![info exists ::furlong_tile_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y \
    [get_ports {core_rst_n tile_index* stream_in_* result_in_* scan_en scan_in*}]
}
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Chain ports
# Both ends of a hop are registers, and neighbouring tiles face each other
# across a 6 um channel. Each tile keeps 270 ps (1000 - 700 - 30) for its own
# port-to-register or register-to-port side, and the 700 ps that a budget
# leaves outside cover the neighbour's 270 ps, the wire across the channel and
# the clock skew between the two tiles.
set chain_inputs [get_ports {stream_in_* result_in_*}]
set chain_outputs [get_ports {stream_out_* result_out_*}]
set_input_delay {*}$outside -max 700 $chain_inputs
set_output_delay {*}$outside -max 700 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# A neighbour's fastest clock-to-output (stage B register and port buffer) is
# about 50 ps at FF. The chain inputs take it 25 ps lower, so that hold is
# repaired inside the tile with room for the skew between the unshared clock
# branches of two tiles.
set_input_delay {*}$outside -min 25 $chain_inputs

# Reset
# The reset comes from the last register of the top's reset pipeline and is
# registered on entry, so it is budgeted like a chain input.
set_input_delay {*}$outside -max 700 [get_ports core_rst_n]
set_input_delay {*}$outside -min 5 [get_ports core_rst_n]

# Tile index
# tile_index is tied to a constant at the top and never switches. It gets the
# chain budget only so that every input has an arrival, and no exception.
set_input_delay {*}$outside -max 700 [get_ports tile_index*]
set_input_delay {*}$outside -min 5 [get_ports tile_index*]

