# Release 2.2: STATUS[4] (unseen) drawn in the metal and via layers of release 2.1, on its spare cells

include = "signoff/dpp.limits.toml"
design = "eco/design.json"
name = "dpp-2.2"

# The patched RTL's synthesis is the reference of the equivalence check, and the layout is release 2.1's
# with the metal change (make r22-final).
[files]
synth = "build/r22/synth/dpp.v"
def = "build/r22/final/dpp.def"
gds = "build/r22/final/dpp.gds"

# Release 2.2 takes release 2.1's place in the chip with the same base layers, ports, pins, pin order and
# outline. Release 2.1's layout is the main line's own build.
[frozen]
start = "build/flow/final/dpp.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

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
reason = "rst_n is asserted asynchronously and released through the two-flop synchronizer u_sync"

# Hand-off views: the abstract is release 2.1's, byte for byte, and the timing models are new
[[rebuilt]]
committed = "views/dpp.lef"
built = "build/r22/handoff/dpp.lef"

[[rebuilt]]
committed = "eco/views/dpp_SS.lib"
built = "build/r22/handoff/dpp_SS.lib"

[[rebuilt]]
committed = "eco/views/dpp_TT.lib"
built = "build/r22/handoff/dpp_TT.lib"

[[rebuilt]]
committed = "eco/views/dpp_FF.lib"
built = "build/r22/handoff/dpp_FF.lib"

# Faults of the new logic, planted in the patched copy

# The unseen flag is never set, so a frame wholly outside the base frame reads back as shown
[[fault]]
patch = "eco/faults/unseen_never_set.patch"
fails = "bench"

# A disabled frame outside the base frame sets unseen
[[fault]]
patch = "eco/faults/unseen_without_enable.patch"
fails = "bench"

# A STATUS write that clears only clipped clears unseen as well
[[fault]]
patch = "eco/faults/unseen_clear_any_bit.patch"
fails = "bench"

# After a frame with pixels shown, the next frame outside the base frame does not set unseen
[[fault]]
patch = "eco/faults/frame_seen_never_cleared.patch"
fails = "bench"
