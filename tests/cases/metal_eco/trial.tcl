# Trial of the metal-only stage: make metal-eco METAL_ECO_EDITS=tests/cases/metal_eco/trial.tcl
#
# The blend's spare flop takes the window test (inside_x NAND inside_y), and its output goes to the
# configuration island beside the status flags, whose flop takes it with status_flags[1]. That flop's
# output is buffered across both bank columns to the configuration island beside the queue registers.
# The islands nearest the window test and the status flags lie in the same strip between bank 1 and the
# line buffer, so the third island gives the trial its route across the macro columns.

# Blend island beside the window-test registers
create_net trial_window
connect_pin spare_blend_0_nand2_0 A [pin_net {u_blend.inside_x$_SDFFE_PP1P_} QN]
connect_pin spare_blend_0_nand2_0 B [pin_net {u_blend.inside_y$_SDFFE_PP1P_} QN]
connect_pin spare_blend_0_nand2_0 Y trial_window
connect_pin spare_blend_0_flop D trial_window

# Configuration island beside the status flags
create_net trial_window_n
create_net trial_flag
connect_pin spare_config_0_inv_0 A [pin_net spare_blend_0_flop QN]
connect_pin spare_config_0_inv_0 Y trial_window_n
connect_pin spare_config_0_nor2_0 A trial_window_n
connect_pin spare_config_0_nor2_0 B [pin_net {u_config.status_flags\[1\]$_SDFF_PP0_} QN]
connect_pin spare_config_0_nor2_0 Y trial_flag
connect_pin spare_config_0_flop D trial_flag

# Across bank 1 and bank 0 to the island beside the queue registers
create_net trial_flag_west
create_net trial_queue
connect_pin spare_config_0_buf A [pin_net spare_config_0_flop QN]
connect_pin spare_config_0_buf Y trial_flag_west
connect_pin spare_config_2_nand2_0 A trial_flag_west
connect_pin spare_config_2_nand2_0 B [pin_net {u_config.queue\[0\]\[12\]$_DFFE_PP_} QN]
connect_pin spare_config_2_nand2_0 Y trial_queue
connect_pin spare_config_2_flop D trial_queue
