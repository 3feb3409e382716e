# Release 2.1: release 2.0 laid out again with spare islands for metal-only changes

include = "signoff/dpp.limits.toml"
design = "design.json"
name = "dpp-2.1"

[files]
synth = "build/synth/dpp.v"
def = "build/flow/final/dpp.def"
gds = "build/flow/final/dpp.gds"

# Release 2.1 takes release 2.0's place in the chip, so its ports, pins, pin order and outline are release
# 2.0's. Release 2.0's final layout is rebuilt from its commit by make (target release-2.0).
[frozen]
start = "build/r20/build/flow/final/dpp.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Modes

[[mode]]
name = "func"
sdc = ["constraints/dpp.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dpp.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Macros

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, so the scan outputs exist only in the layout"

[power]
workload = "test=workload,seed=1"

# Power budget of the speed grade on the workload run, with the macros' IR estimates of the limits
[[goal]]
figure = "power_mw"
max = 70

# Reset

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk in both directions: it reaches only the first flop of the synchronizer u_sync, whose second flop resolves it, so the block is reset and released on clk edges, the handshake registers one edge before the rest"

# Hand-off views, committed by make views

[[rebuilt]]
committed = "views/dpp.lef"
built = "build/handoff/dpp.lef"

[[rebuilt]]
committed = "views/dpp_SS.lib"
built = "build/handoff/dpp_SS.lib"

[[rebuilt]]
committed = "views/dpp_TT.lib"
built = "build/handoff/dpp_TT.lib"

[[rebuilt]]
committed = "views/dpp_FF.lib"
built = "build/handoff/dpp_FF.lib"

# Faults of the unseen flag, each caught by the bench

# The unseen flag is never set, so a frame wholly outside the base frame reads back as shown
[[fault]]
patch = "tests/cases/faults/dpp/unseen_never_set.patch"
fails = "bench"

# A disabled frame outside the base frame sets unseen
[[fault]]
patch = "tests/cases/faults/dpp/unseen_without_enable.patch"
fails = "bench"

# A STATUS write that clears only clipped clears unseen as well
[[fault]]
patch = "tests/cases/faults/dpp/unseen_clear_any_bit.patch"
fails = "bench"

# After a frame with pixels shown, the next frame outside the base frame does not set unseen
[[fault]]
patch = "tests/cases/faults/dpp/frame_seen_never_cleared.patch"
fails = "bench"
