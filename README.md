# jonava-dpp

`dpp` is one inline-rotation display pipe, hardened flat on ASAP7 as a hard macro. It takes a source layer
as 8x8 tiles, turns it by 90 or 270 degrees in a two-bank rotation buffer, scales it with a 4-tap vertical
and a 6-tap horizontal polyphase filter, and blends it with a plane alpha over the base stream from the
upstream mixer. It runs at 1.152 GHz, four clocks for each pixel of its half of a 1440 x 3200, 120 Hz panel,
with nine SRAM macros and about 47,700 standard cells after synthesis.

<img src="doc/images/dpp_floorplan.png" width="240" alt="Floorplan as built: bank 0 and bank 1 columns of 256x256 SRAMs, the line buffer column, and the standard cells coloured by unit">

Floorplan as built, 188.5 x 300.2 um: tile input orange, configuration purple, transposer red, rotation
buffer yellow, sequencer brown, vertical filter blue, horizontal filter green, layer FIFO teal, blend and
output pink, SRAMs grey, pins as ticks on the edges. Buffers added in layout count with the unit they serve.
The routed layout is `doc/images/dpp_routed.png`; `make picture` draws both from the final layout.

## Release 1.0

Release 1.0 is commit `4e8f2d5`. `make signoff SIGNOFF_ARGS=--release` on a clean clone of it rebuilt every
stage and ended with `SIGNOFF PASS`: 30 checks passed with the release bars, nothing pending, and its
figures equal the recorded ones of the run at `a9eef5f` (`record`, 16 of 16). The project's checks passed on
the same files (`runs/release-1.0.rst`). The release holds the RTL frozen at `5cfc453`, the layout and its
hand-off views (GDS, LEF and Liberty at SS, TT and FF, netlist, SPEF, SDC; the LEF and Liberty committed in
`views/`), and `doc/integration.rst`. In the release run the workload held 1.8805 source pixels per clock,
and at least 1.90 over any 360-clock window across a bank swap, and the flat timing of the pipe-enable and
coefficient-broadcast endpoints was met at SS and FF with at least 17.4 ps of setup and 27.5 ps of hold. What
stays open is listed under Closed and open below.

## Targets and results

**The block is signed off.** `make signoff SIGNOFF_ARGS=--record` on a clean clone of commit `a9eef5f`
rebuilt every stage to GDS and the hand-off views, and the sign-off command ended with `SIGNOFF PASS`: 29
checks passed, none failed, nothing pending (`runs/signoff-4.rst`, figures in `runs/signoff.csv`). The
project's checks passed on the same final files. Every figure below comes from that run unless the row
says otherwise. The RTL is frozen at `5cfc453`, which abandons hidden layer frames (DR-19).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, func | 1.152 GHz (868 ps), 26 ps uncertainty, 5% OCV | +12.3 ps, TNS 0 (+175.8 ps at TT, +233.2 ps at FF) | sign-off `slack` |
| Hold, func | 8 ps uncertainty | +3.4 ps at FF, +19.5 ps at SS, TNS 0 | sign-off `slack` |
| Scan shift | 200 MHz, 8 chains | setup +2,553.7 ps at SS, hold +3.4 ps at FF, TNS 0; 8 chains of 1,870 to 1,871 flops | sign-off `slack`, `make scan-sim` |
| Clock skew | within 80 ps | 36.8 ps at the registers (sign-off); 41.4 ps at SS and 29.9 ps at FF over flops and SRAM clock pins, SRAMs 16.8 ps ahead of the mean flop, insertion 325 ps at SS | sign-off `clocks`, `make skew` |
| Port budgets | tile 350, base 435, output 390, status 305 ps | in the constraints; port registers within 17.2 ps of their mean clock arrival; every input buffered | sign-off `sdc`, `clocks`, `electrical` |
| Outline | near 1.6:1 at 56% utilization; die at most 57,300 um2 | die 188.51 x 300.24 um (56,599 um2), core 186.35 x 298.08 um (1.600), utilization 56.03% | sign-off `goals`, `make layout-report` |
| Edges | tile and status west, base and output east | 294 pins west, 68 east, 20 south | `make layout-report` |
| Layers | signals M1 to M7, M8 and M9 power only | as specified | sign-off `routing`, `make layout-report` |
| Static IR drop (estimate) | 2% per rail | 1.27% on VSS, 1.24% on VDD (8.9 mV) | sign-off `ir` |
| SLVT share | at most 28% of cells | 5.7% (3,171 of 55,291) | `make layout-report` |
| Pipe-enable endpoints (1,069) | worst slack at both corners | setup +140.8 ps at SS, +462.6 ps at FF; hold +113.5 ps at SS, +52.3 ps at FF | `make flat-timing` on the sign-off parasitics |
| Coefficient-broadcast endpoints (1,203) | worst slack at both corners | setup +17.4 ps at SS, +288.4 ps at FF; hold +63.8 ps at SS, +27.5 ps at FF | `make flat-timing` on the sign-off parasitics |
| Sustained source rate at 2:1 | at least 1.0 pixel per clock, across band swaps | 1.8805 over the run; lowest 1.90 over any 360-clock window across a bank swap, 13 swaps | bench `test=workload` |
| Base latency without back-pressure | at most 6 cycles | 4 (`test=panel`); 4 to 5 in `test=hidden` except the frame start held after a hidden layer frame, which meets its own rule (at most 111 of W + 64 clocks) | bench |
| Cells | about 50,000 (estimate) | 47,662 after synthesis, 55,291 placed with buffers and tree | sign-off `size`, `placement` |
| Hold buffers | about 6,000 (plan) | 1,668: 612 port inputs, 348 SRAM inputs, 169 scan shift, 539 register to register | `make hold-buffers` |
| Equivalence, DRC, LVS | clean | final netlist proved equal to the RTL; 0 DRC and router violations; LVS clean | sign-off `rtl`, `equiv`, `drc`, `lvs` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.0%; 30 of 30 and 19 of 20 | sign-off `coverage`, `mutants` |
| Power on the workload (estimate) | | 79.9 mW, 56.4 mW of it in the SRAM macros | sign-off `power` |
| Hand-off views | GDS, LEF, netlist, Liberty | rebuilt views equal the committed ones; read back within 13.0 ps of the netlist at every stream port | sign-off `rebuilt`, `make handoff-check` |

Figures that pass through the SRAM macros (their timing, power and the IR drop) rest on typical-only views
and are estimates. `runs/` holds the table of runs and a record of each run that decided something.

## Closed and open

Closed: the specification and review table (`doc/`), the reference model, the RTL at full size with
`HTAPS` 6, the testbench (twelve runs, all in the sign-off list), constraints for both modes, the flow from
synthesis to GDS with a scripted ECO stage, the hand-off views (`make handoff`: GDS, LEF, Liberty at SS, TT
and FF each written in a session of its own, netlist, SPEF, SDC, with the LEF and Liberty committed in
`views/`), the integration notes (`doc/integration.rst`), `make signoff`, and the project's own checks
(`make xcheck`, `scan-sim`, `layout-report`, `skew`, `flat-timing`, `handoff-check`). The RTL freeze moved
from `1982fc9` to `5cfc453` for the hidden-frame fix; a later RTL change needs a reason from a report, a
review or a failing test, given in its commit message.

Open and weak points:

- After a hidden layer frame the next base frame waits for the rest of the hidden frame's tiles and its own
  first band (the rule in `doc/spec.rst`, Layer and blend), and at 2:1 it can then miss panel slots in its
  first lines (21 in `test=hidden`, part `swap`), because it starts without the blanking's head start.
  Software that knows a frame will be hidden should clear `layer_enable` (`runs/hidden-frames.rst`).
- Hold at FF is met by 3.4 ps, at an SRAM write-data input. The flow's parasitics clock the SRAMs later
  against their writing registers than the sign-off extraction does, so the ECO round's 8 ps read 3.4 ps at
  sign-off there, and 136 of the 348 SRAM-input hold buffers are surplus (`runs/hold-buffers.rst`).
- A control mutant in the sequencer (`state == BANKS` stuck at 1 for `pass_taps`) survives. It changes the
  register only between passes, where no column is injected, so no port can tell; the sign-off command does
  not prove that.
- No chip-level run has used the hand-off views; they are read back in a small top only.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the model's tests, the bench with
coverage and mutants through the sign-off command, synthesis through global placement with the floorplan and
scan checks, the equivalence of the placed netlist with the RTL, and the early sign-off run on the placed
layout. `make eco` builds the layout to GDS, `make handoff` the hand-off views (`make views` then copies the abstract
and the models into `views/` for the commit), and `make signoff` rebuilds everything from
the checkout, runs the sign-off command (`signoff run signoff/dpp.toml`) and then the project's checks on the
final files (about 50 minutes). The
sign-off command `signoff` must be installed; the synthesis, layout, simulation and equivalence tools are
listed in `tools/README.rst`.

| Folder | Contents |
|---|---|
| `doc/` | Specification (`spec.rst`), interface (`interface.rst`), integration notes, design review |
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | Simulation models of the SRAM macros |
| `model/` | Bit-exact reference model in Python and its tests |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Test inputs and the project's own reset and scan benches |
| `constraints/` | Timing constraints of both modes |
| `flow/` | Floorplan, pins, macros, power grid, scan, placement, clock tree, routing and ECO scripts |
| `scripts/` | The project's own checks and pictures |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `views/` | Committed abstract and timing models, copied from the hand-off build by `make views` |
| `runs/` | Table and records of the runs |
