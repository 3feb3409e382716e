# STATUS[4] (unseen) on release 2.1's spares: make r22-metal (flow/metal_eco.tcl reads this file)
#
# Register          Spare flop                RTL
# frame_seen        spare_blend_0_flop        u_blend.frame_seen
# unseen_set        spare_sequencer_0_flop    u_blend.unseen_set
# status_flags[4]   spare_config_0_flop       u_config.status_flags[4]
#
# A spare flop has only QN, so every register is read inverted (seen_n, unseen_set_n, unseen_n). The
# taps are named by the cell that drives them. The blend's pop, drop and end mark lie east of the line
# buffer column, so frame_seen's gates are taken from spare_blend_1 beside them, and its D and QN cross
# the column to spare_blend_0.

# The new wires stay on M2 to M5. M5 is the lowest layer that crosses the line buffer column, and the taps
# were chosen on nets whose own wiring lies on M5 or below, so no mask above M5 changes.
route_layers M2-M5

# Register outputs. QN stays on its scan chain link and gains loads.
set seen_n [pin_net spare_blend_0_flop QN]
set unseen_set_n [pin_net spare_sequencer_0_flop QN]
set unseen_n [pin_net spare_config_0_flop QN]

# pop = pipe_en && fifo_pop, from the blend's own pipe_en copy and its fifo_pop. The copies are equal
# only from reset on, and the equivalence check compares next states from any state, so the layer FIFO's
# copy will not do. One gate loads fifo_pop, which also drives the enables of the layer FIFO's ring gates.
create_net layer_pop
create_net layer_pop_n
connect_pin spare_blend_1_nor2_0 A [pin_net _060196_ Y]
connect_pin spare_blend_1_nor2_0 B [pin_net {u_out.pipe_en_copy\[5\]$_SDFF_PP1_} QN]
connect_pin spare_blend_1_nor2_0 Y layer_pop
connect_pin spare_blend_1_inv_0 A layer_pop
connect_pin spare_blend_1_inv_0 Y layer_pop_n

# seen_after_pop = !fifo_eof && (frame_seen || !drop), the next value on a pop. A covered pop is a pop
# without a drop, and the end mark clears.
create_net seen_or_covered
create_net seen_after_pop_n
connect_pin spare_blend_1_nand2_0 A $seen_n
connect_pin spare_blend_1_nand2_0 B [pin_net _060195_ Y]
connect_pin spare_blend_1_nand2_0 Y seen_or_covered
connect_pin spare_blend_1_nand2_1 A [pin_net {u_layer_fifo.head\[0\]$_DFF_P_} QN]
connect_pin spare_blend_1_nand2_1 B seen_or_covered
connect_pin spare_blend_1_nand2_1 Y seen_after_pop_n

# frame_seen_next = rst_sync_n && (pop ? seen_after_pop : frame_seen)
create_net seen_hold
create_net seen_next
connect_pin spare_blend_1_aoi22 A1 layer_pop
connect_pin spare_blend_1_aoi22 A2 seen_after_pop_n
connect_pin spare_blend_1_aoi22 B1 layer_pop_n
connect_pin spare_blend_1_aoi22 B2 $seen_n
connect_pin spare_blend_1_aoi22 Y seen_hold
connect_pin spare_blend_1_and2 A net3996
connect_pin spare_blend_1_and2 B seen_hold
connect_pin spare_blend_1_and2 Y seen_next
connect_pin spare_blend_0_flop D seen_next

# unseen_set_next = clip_set_next && fifo_eof && !frame_seen. clip_set's D carries rst_sync_n, pipe_en,
# drop and layer_enable. The end mark goes west through the spare buffer.
create_net eof_n_west
create_net clip_unseen_n
create_net unseen_set_next
connect_pin spare_blend_1_buf A [pin_net {u_layer_fifo.head\[0\]$_DFF_P_} QN]
connect_pin spare_blend_1_buf Y eof_n_west
connect_pin spare_blend_0_nand2_0 A [pin_net {u_blend.clip_set$_SDFF_PP0_} D]
connect_pin spare_blend_0_nand2_0 B $seen_n
connect_pin spare_blend_0_nand2_0 Y clip_unseen_n
connect_pin spare_blend_0_nor2_0 A clip_unseen_n
connect_pin spare_blend_0_nor2_0 B eof_n_west
connect_pin spare_blend_0_nor2_0 Y unseen_set_next
connect_pin spare_sequencer_0_flop D unseen_set_next

# status_flags[4]: clear = STATUS write && config_value[4], next = rst_sync_n && (unseen_set || flag && !clear)
create_net unseen_clear
create_net unseen_keep
create_net unseen_keep_n
create_net unseen_next
connect_pin spare_config_0_and2 A [pin_net _062057_ Y]
connect_pin spare_config_0_and2 B [pin_net rebuffer757 Y]
connect_pin spare_config_0_and2 Y unseen_clear
connect_pin spare_config_0_oai22 A1 $unseen_n
connect_pin spare_config_0_oai22 A2 unseen_clear
connect_pin spare_config_0_oai22 B1 $unseen_set_n
connect_pin spare_config_0_oai22 B2 $unseen_set_n
connect_pin spare_config_0_oai22 Y unseen_keep
connect_pin spare_config_0_inv_0 A unseen_keep
connect_pin spare_config_0_inv_0 Y unseen_keep_n
connect_pin spare_config_0_nor2_0 A net4931
connect_pin spare_config_0_nor2_0 B unseen_keep_n
connect_pin spare_config_0_nor2_0 Y unseen_next
connect_pin spare_config_0_flop D unseen_next

# Read value bit 4 |= (read_address == STATUS) && status_flags[4]
create_net unseen_read
create_net read_value_4_next
connect_pin spare_config_0_nor2_1 A [pin_net _061810_ Y]
connect_pin spare_config_0_nor2_1 B $unseen_n
connect_pin spare_config_0_nor2_1 Y unseen_read
connect_pin spare_config_0_or2 A [pin_net {u_config.read_value\[4\]$_DFF_P_} D]
connect_pin spare_config_0_or2 B unseen_read
connect_pin spare_config_0_or2 Y read_value_4_next
connect_pin {u_config.read_value\[4\]$_DFF_P_} D read_value_4_next
