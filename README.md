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

## Releases

The main line holds release 1.2, the power-recovery release, which is in progress: it keeps release 1.1's
function cycle for cycle, its ports, pins, pin order, outline and macro places, and gates the SRAM clocks
and more registers. `rtl/` and `tb/` hold release 1.1's RTL and bench, to which release 1.2's changes are
made. `make signoff` signs off the main line.

Release 1.1 is commit `3f9c458`: release 1.0's signed-off layout with one functional ECO, frame-start
pacing after a hidden or late layer frame (DR-21, `runs/release-1.1.rst`). It was signed off with the
release bars, SIGNOFF PASS `dpp-1.1`, 31 checks. Release 1.0 is commit `4e8f2d5` (`runs/release-1.0.rst`,
SIGNOFF PASS, 30 checks). Each is rebuilt from its own commit in a clone of its own:

```
git clone REPOSITORY dpp-1.1 && cd dpp-1.1 && git checkout 3f9c458
make release-1.1 r11-handoff       # release 1.0's layout, then the ECO and release 1.1's views
make signoff                       # release 1.1's sign-off run and checks

git clone REPOSITORY dpp-1.0 && cd dpp-1.0 && git checkout 4e8f2d5
make eco handoff                   # release 1.0's layout and views
make signoff                       # release 1.0's sign-off run and checks
```

## Targets and results

Every figure below comes from that run of release 1.1 unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, func | 1.152 GHz (868 ps), 26 ps uncertainty, 5% OCV | +10.0 ps, TNS 0 (+174.9 ps at TT, +233.3 ps at FF); release 1.0 +12.3 ps | sign-off `slack` |
| Hold, func and shift | 8 ps uncertainty | +8.0 ps at FF, +13.4 ps at TT, +22.2 ps at SS, TNS 0; release 1.0 +3.4 ps at FF | sign-off `slack` |
| Scan shift | 200 MHz, 8 chains | setup +2,551.0 ps at SS; 8 chains of 1,872 to 1,873 flops, 0 mismatches | sign-off `slack`, `make scan-sim` |
| Clock skew | within 80 ps | 36.8 ps at the registers (sign-off); 41.4 ps at SS and 29.9 ps at FF over flops and SRAM clock pins, insertion 328 ps at SS | sign-off `clocks`, `make skew` |
| Port budgets | tile 350, base 435, output 390, status 305 ps | in the constraints; port registers within 17.2 ps of their mean clock arrival; every input buffered | sign-off `sdc`, `clocks`, `electrical` |
| Outline | near 1.6:1 at 56% utilization; die at most 57,300 um2 | die 188.51 x 300.24 um (56,599 um2), core 186.35 x 298.08 um (1.600), utilization 56.06%; outline, pins and pin order those of release 1.0 | sign-off `goals`, `frozen`, `make layout-report` |
| Edges | tile and status west, base and output east | 294 pins west, 68 east, 20 south | `make layout-report` |
| Layers | signals M1 to M7, M8 and M9 power only | as specified | sign-off `routing`, `make layout-report` |
| Static IR drop (estimate) | 2% per rail | 1.27% (8.9 mV) | sign-off `ir` |
| SLVT share | at most 28% of cells | 5.7% (3,172 of 55,478) | `make layout-report` |
| Pipe-enable endpoints (1,074) | worst slack at both corners | setup +140.2 ps at SS, +462.3 ps at FF; hold +110.3 ps at SS, +44.4 ps at FF | `make flat-timing` on the sign-off parasitics |
| Coefficient-broadcast endpoints (1,200, scan outputs left out) | worst slack at both corners | setup +17.4 ps at SS, +394.0 ps at FF; hold +63.8 ps at SS, +27.5 ps at FF | `make flat-timing` on the sign-off parasitics |
| Sustained source rate at 2:1 | at least 1.0 pixel per clock, across band swaps | 1.8805 over the run; lowest 1.90 over any 360-clock window across a bank swap, 13 swaps | bench `test=workload` |
| Panel slots after a hidden layer frame | none missed | 0 in every part of `test=hidden` (21 in part `swap` in release 1.0) | bench `test=hidden` |
| Base latency without back-pressure | at most 6 cycles | 4 (`test=panel`); frame starts held after a hidden layer frame meet their own rule (at most 111 of W + 64 clocks) | bench |
| Cells | about 50,000 (estimate) | 47,692 after synthesis, 55,478 placed with buffers and tree | sign-off `size`, `placement` |
| Hold buffers | about 6,000 (plan) | 1,767: 620 port inputs, 384 SRAM inputs, 190 scan shift, 573 register to register (99 added by the ECO) | `make hold-buffers` |
| Equivalence | proved | `equiv`: final netlist equal to the synthesized patched RTL (proof); `rtl`: final netlist against the RTL, 1,011 of 47,936 compare points (the multipliers' products) on 20,000 random cycles, the rest proved; `make equiv` (CI): release 1.0's placed netlist equal to its RTL (proof) | sign-off `equiv`, `rtl`; `make equiv` |
| DRC, LVS | clean | 0 DRC and router violations; LVS clean | sign-off `drc`, `routing`, `lvs` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.0%; 30 of 30 and 19 of 20 | sign-off `coverage`, `mutants` |
| Power on the workload (estimate) | | 79.9 mW, 56.4 mW of it in the SRAM macros | sign-off `power` |
| Hand-off views | GDS, LEF, netlist, Liberty | rebuilt views equal the committed ones of release 1.1; LEF equal to release 1.0's; read back within 13.0 ps of the netlist at every stream port | sign-off `rebuilt`, `make handoff-check` |

Figures that pass through the SRAM macros (their timing, power and the IR drop) rest on typical-only views
and are estimates. `runs/` holds the table of runs and a record of each run that decided something.

## Closed and open

Closed: the specification and review table (`doc/`), the reference model, the RTL at full size with
`HTAPS` 6, the testbench (twelve runs, all in the sign-off list), constraints for both modes, the flow from
synthesis to GDS with a scripted ECO stage, the hand-off views, the integration notes
(`doc/integration.rst`), `make signoff`, and the project's own checks (`make xcheck`, `scan-sim`,
`layout-report`, `skew`, `flat-timing`, `handoff-check`). Releases 1.0 (`4e8f2d5`) and 1.1 (`3f9c458`) are
signed off with the release bars. Release 1.2 is open.

Open and weak points:

- A control mutant in the sequencer (`state == BANKS` stuck at 1 for `pass_taps`) survives. It changes the
  register only between passes, where no column is injected, so no port can tell; the sign-off command does
  not prove that.
- The equivalence proofs differ in reach. `equiv` proves release 1.1's final netlist equal to the
  synthesized patched RTL. `rtl` compares it with the RTL itself, and there the multipliers' products (about
  1,000 of 48,000 compare points) rest on 20,000 random cycles rather than a proof. `make equiv` in CI
  proves the placed netlist of release 1.0's flow equal to release 1.0's RTL.
- The ECO's timing round widened two of release 1.0's port-input hold buffers (`hold8128`, `hold8225`) and
  so shifted each by one site; the frozen table lists them with that reason.
- The final reports and the hand-off timing models still come from the layout tool's own extraction; only
  the ECO's repair rounds use the sign-off extraction (`tools/README.rst`).
- No chip-level run has used the hand-off views; they are read back in a small top only.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the model's tests, the bench with
coverage and mutants through the sign-off command, synthesis through global placement with the floorplan
and scan checks, the equivalence of the placed netlist with the RTL, and the early sign-off run on the
placed layout. `make eco` builds the layout to its final GDS, `make handoff` the hand-off views, and `make
views` copies the abstract and the timing models into `views/` for the commit. `make signoff` rebuilds
everything from the checkout, runs the sign-off command (`signoff run signoff/dpp.toml`) and then the
project's checks on the final files. The sign-off command `signoff` must be installed; the synthesis,
layout, simulation and equivalence tools are listed in `tools/README.rst`.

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
| `views/` | Abstract and timing models, copied from the hand-off build by `make views` |
| `runs/` | Table and records of the runs |
