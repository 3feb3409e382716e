# Limits of the dpp display pipe, from its specification: release 2.0, the 1.3824 GHz speed grade

kind = "block"
kit = "asap7"
cells = 100000                          # twice the estimate of 50,000 placed cells

[limits]
ir_drop_pct = 2.0                       # static drop on each rail

[routing]
top_layer = "M7"                        # signals on M1 to M7
top_supply_layer = "M9"                 # M8 and M9 carry power only

# Estimates of 3.5 and 2 mW at 1.152 GHz, at the same energy per cycle at 1.3824 GHz

[power]
macro_mw.fakeram7_256x256 = 4.2         # each rotation-buffer macro
macro_mw.fakeram_256x128 = 2.4          # each line-buffer macro

# Clock, 1.3824 GHz in func and 200 MHz in scan shift

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.723
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.026]

# Port budgets in func, as the shares of the period that 350, 305, 435 and 390 ps are of 0.868 ns; each
# stream's budget holds for both of its directions

[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_pct = [0.0, 40.33]
output_pct = [0.0, 40.33]

[[timing.port]]
name = ["status_*"]
modes = ["func"]
input_pct = [0.0, 35.14]
output_pct = [0.0, 35.14]

[[timing.port]]
name = ["base_*"]
modes = ["func"]
input_pct = [0.0, 50.12]
output_pct = [0.0, 50.12]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_pct = [0.0, 44.94]
output_pct = [0.0, 44.94]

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

# Sustained source rate of the workload at 2:1 on both axes

[[goal]]
figure = "bench_source_pixels_per_clock"
min = 1.0

# Outline at 56% utilization, fixed at release 2.0's RTL freeze: 32,118.0 um2 of placed standard cells
# (taps, buffers and tree included) and macros in the frozen design, over 0.56, at 1.6:1 in whole sites and
# rows (core 189.32 x 302.94 um), with a 1.08 um ring for the pins

[[goal]]
figure = "die_area_um2"
max = 58422
