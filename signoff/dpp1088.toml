# dpp1088: the display pipe for 1,088-pixel halves, release 3.0

include = "signoff/dpp1088.limits.toml"
design = "designs/dpp1088.json"
name = "dpp1088"

[files]
synth = "build/dpp1088/synth/dpp1088.v"
def = "build/dpp1088/final/dpp1088.def"
gds = "build/dpp1088/final/dpp1088.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/dpp1088.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dpp1088.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Macros, each with our own model, since the kit's models of the two tails are empty stubs

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, so the scan outputs exist only in the layout"

[power]
workload = "test=workload,seed=1"

# Reset

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk in both directions: it reaches only the first flop of the synchronizer u_dpp.u_sync, whose second flop resolves it, so the block is reset and released on clk edges, the handshake registers one edge before the rest"

# Faults of the tail logic, each caught by the bench

# A tail word address off by one
[[fault]]
patch = "tests/cases/faults/dpp1088/tail_address_off_by_one.patch"
fails = "bench"

# The second half-word write of a tail slot dropped
[[fault]]
patch = "tests/cases/faults/dpp1088/second_half_write_dropped.patch"
fails = "bench"

# A half register captured only with pipe_en high
[[fault]]
patch = "tests/cases/faults/dpp1088/half_register_needs_pipe_en.patch"
fails = "bench"

# Bit 10 of the band width ignored
[[fault]]
patch = "tests/cases/faults/dpp1088/band_width_bit10_ignored.patch"
fails = "bench"
