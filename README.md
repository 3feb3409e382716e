# jonava-dpp

`dpp` is one inline-rotation display pipe, hardened flat on ASAP7 as a hard macro. It takes a source layer
as 8x8 tiles, turns it by 90 or 270 degrees in a two-bank rotation buffer, scales it with a 4-tap vertical
and a 6-tap horizontal polyphase filter, and blends it with a plane alpha over the base stream from the
upstream mixer. It runs at 1.152 GHz, four clocks for each pixel of its half of a 1440 x 3200, 120 Hz panel,
with nine SRAM macros and about 48,000 standard cells after synthesis.

<img src="doc/images/dpp_final.png" width="240" alt="Final layout: the two bank columns of 256x256 SRAMs, the column of 256x128 line buffers and the filled rows">

The picture is the final layout, 190.4 x 303.5 um: bank 0 and bank 1 back to back left of centre, the line
buffers on the right, and the standard-cell rows filled around them.

## Targets and results

Figures come from the third full sign-off run, on the layout built from commit `859e6e9` (RTL frozen at
`1982fc9`), unless a row says otherwise. **The design is not signed off**: that run failed one check
(`electrical`, one input port without a buffer), which stands in `signoff/pending`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, func | 1.152 GHz (868 ps), 26 ps uncertainty, 5% OCV | +6.8 ps | sign-off `slack` |
| Hold at FF and SS, func | 8 ps uncertainty | +3.8 ps at FF, +20.5 ps at SS | sign-off `slack` |
| Scan shift | 200 MHz, 8 chains | setup +2,511 ps at SS; 8 chains of 1,869 to 1,870 flops | sign-off `slack`, `make scan-sim` |
| Clock skew | within 80 ps | 56.3 ps at the registers (sign-off); 62.6 ps at SS and 42.0 ps at FF over flops and macro clock pins | sign-off `clocks`, `make skew` |
| Port budgets | tile 350, base 435, output 390, status 305 ps | in the constraints, checked | sign-off `sdc` |
| Outline | near 1.6:1 at 56% utilization | core 188.2 x 301.3 um (1.60), utilization 55.8% | sign-off `placement`, `make layout-report` |
| Edges | tile and status west, base and output east | 294 pins west, 68 east, 20 south | `make layout-report` |
| Layers | signals M1 to M7, M8 and M9 power only | as specified | sign-off `routing`, `make layout-report` |
| Static IR drop (estimate) | 2% per rail | 1.33% (9.3 mV) | sign-off `ir` |
| SLVT share | at most 28% of cells | 6.9% | `make layout-report` |
| Sustained source rate at 2:1 | at least 1.0 pixel per clock | 1.88 | bench `test=workload` |
| Base latency without back-pressure | at most 6 cycles | 4 | bench `test=panel` |
| Cells | about 50,000 (estimate) | 47,837 after synthesis, 62,118 placed with buffers and tree | sign-off `size`, `placement` |
| Equivalence, DRC, LVS | clean | placed netlist proved equal to the RTL; 0 DRC and router violations; LVS clean | `make equiv`, sign-off |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.6% and 98.6%; 30 of 30 and 19 of 20 | sign-off `coverage`, `mutants` |

Figures that pass through the SRAM macros (their timing, power and the IR drop) rest on typical-only views
and are estimates. `runs/` holds the table of runs and a record of each run that decided something.

## Closed and open

Closed: the specification and review table (`doc/`), the reference model, the RTL at full size with
`HTAPS` 6, the testbench (ten runs), constraints for both modes, the flow from synthesis to GDS with a scripted
ECO stage, and the project's own checks (`make xcheck`, `scan-sim`, `layout-report`, `skew`, `flat-timing`).
The RTL is frozen at commit `1982fc9`: a later RTL change needs a reason from a report, a review or a failing
test, given in its commit message.

Open:

- The layout behind these figures was built at `859e6e9`. Commit `161e219` then changed how the layout flow
  alone times `scan_mode` (placed WNS -34.3 ps, TNS -318.4 ps at SS, measured at placement only); the
  layout has not been rebuilt and signed off at that commit.

- `electrical`: the input port `status_ready` has no buffer in the final layout (`signoff/pending`).
- The hand-off views (`make handoff`: LEF, Liberty at three corners, SPEF, SDC) are written but have not been
  built and checked, and there is no `make signoff` target yet that rebuilds everything and runs all checks.
- A mutant in the sequencer (`state == BANKS` stuck at 1 for `pass_taps`) survives; a k-induction proof
  outside the project showed that it changes no port.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the model's tests, the bench with
coverage and mutants through the sign-off command, synthesis through global placement with the floorplan and
scan checks, the equivalence of the placed netlist with the RTL, and the early sign-off run on the placed
layout. `make eco` builds the layout to GDS, and `signoff run signoff/dpp.toml` runs the full sign-off. The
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
| `runs/` | Table and records of the runs |
