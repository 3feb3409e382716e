# Limits of dpp1088, the display pipe for 1,088-pixel halves, from its specification: release 3.0

kind = "block"
kit = "asap7"
cells = 120000                          # twice the estimate of 60,000 placed cells

[limits]
ir_drop_pct = 2.0                       # static drop on each rail

[routing]
top_layer = "M7"                        # signals on M1 to M7
top_supply_layer = "M9"                 # M8 and M9 carry power only

# Macro estimates at 1.152 GHz: 3.5 and 2 mW from the requirements, 3.0 and 1.0 mW our own for the tails

[power]
macro_mw.fakeram7_256x256 = 3.5         # each rotation-buffer macro
macro_mw.fakeram7_64x256 = 3.0          # each bank's tail
macro_mw.fakeram_256x128 = 2.0          # each line store's head
macro_mw.fakeram7_128x64 = 1.0          # each line store's tail

# Clock, 1.152 GHz in func and 200 MHz in scan shift

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.868
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.026]

# Port budgets in func; each stream's budget holds for both of its directions

[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["status_*"]
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]

[[timing.port]]
name = ["base_*"]
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Port budgets in scan shift

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads in every mode

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained source rate of the workload at 2:1 on both axes with 1,088-pixel band lines

[[goal]]
figure = "bench_source_pixels_per_clock"
min = 1.0

# Power budget on the workload run, with the macro estimates above

[[goal]]
figure = "power_mw"
max = 80
