# Release 1.1: release 1.0 with the ECO of eco/ (pacing after a held frame start, DR-21)

include = "signoff/dpp.limits.toml"
design = "eco/design.json"
name = "dpp-1.1"

[files]
synth = "build/release-1.1/synth/dpp.v"
def = "build/release-1.1/final/dpp.def"
gds = "build/release-1.1/final/dpp.gds"

# The ECO adds cells to the signed-off layout of release 1.0 and moves none of its own.
[frozen]
start = "build/flow/final/dpp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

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

# Reset

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop synchronizer u_sync"

# Hand-off views of release 1.1, committed by make r11-views

[[rebuilt]]
committed = "eco/views/dpp.lef"
built = "build/release-1.1/handoff/dpp.lef"

[[rebuilt]]
committed = "eco/views/dpp_SS.lib"
built = "build/release-1.1/handoff/dpp_SS.lib"

[[rebuilt]]
committed = "eco/views/dpp_TT.lib"
built = "build/release-1.1/handoff/dpp_TT.lib"

[[rebuilt]]
committed = "eco/views/dpp_FF.lib"
built = "build/release-1.1/handoff/dpp_FF.lib"
