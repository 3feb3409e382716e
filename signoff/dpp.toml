# Release 2.0: release 1.2's function as the 1.3824 GHz speed grade, in a new outline with the same pin order

include = "signoff/dpp.limits.toml"
design = "design.json"
name = "dpp-2.0"

[files]
synth = "build/synth/dpp.v"
def = "build/flow/final/dpp.def"
gds = "build/flow/final/dpp.gds"

# The speed grade keeps release 1.2's ports and the order of the pins along each edge, while the outline
# and the pin places follow the new area. Release 1.2's final layout is rebuilt from its commit by make
# (target release-1.2).
[frozen]
start = "build/r12/build/flow/final/dpp.def"
keep = ["ports", "pin_order"]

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
