# Port timing of dpp or dpp1088, alone or as a macro in its small top, in ps and fF

# Clock clk
# No uncertainty and every port delay at 0 from the clock edge at clk, so that a slack reads as the
# port's own setup, hold or clock-to-output time.
create_clock -name clk -period [dict get {dpp 723 dpp1088 868} $::env(DESIGN_NAME)] [get_ports clk]
# Propagated, so that the macro's clock pin is timed at its own edge. With an ideal clock the model
# moves that edge back by its insertion delay (its clock tree path arcs).
set_propagated_clock [get_clocks clk]

# On-chip variation
# The models carry the block's derates in their setup and hold times but not in their clock-to-output
# arcs, so the macro's arcs are derated here like every other cell of a chip.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Loads
set_load 5 [all_outputs]

# Streams
set streams {tile_* status_* base_* out_*}
set_input_delay 0 -clock clk [get_ports $streams -filter "direction == input"]
set_output_delay 0 -clock clk [get_ports $streams -filter "direction == output"]
