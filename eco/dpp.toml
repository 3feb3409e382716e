# Release 1.1: release 1.0 with the ECO of eco/ (pacing after a held frame start, DR-21)

include = "signoff/dpp.limits.toml"
design = "eco/design.json"
name = "dpp-1.1"

[files]
synth = "build/release-1.1/synth/dpp.v"
def = "build/release-1.1/final/dpp.def"
gds = "build/release-1.1/final/dpp.gds"

# The ECO adds cells to the signed-off layout of release 1.0. Two of release 1.0's hold buffers at port
# inputs shift, and the clock tree gains the change's ten registers as sinks.
[frozen]
start = "build/flow/final/dpp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["hold8128", "hold8225", "u_blend.sof_waited*", "u_blend.pacing*", "u_blend.out_taken*",
          "u_blend.ready_history*", "u_blend.on_the_way*"]
reason = "the timing round widens the port-input hold buffers hold8128 and hold8225 from BUFx2 to BUFx4, which keeps their centres and so shifts each one site left; the ten registers that the change adds hang on the clock leaf of u_blend.head_valid"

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
