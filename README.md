# jonava-dpp

`dpp` is one inline-rotation display pipe, hardened flat on ASAP7 as a hard macro. It takes a source layer
as 8x8 tiles, turns it by 90 or 270 degrees in a two-bank rotation buffer, scales it with a 4-tap vertical
and a 6-tap horizontal polyphase filter, and blends it with a plane alpha over the base stream from the
upstream mixer, with nine SRAM macros and about 50,000 standard cells.

**Release 2.0 (commit `0b5c54f`) is the signed-off 1.3824 GHz part** for 144 Hz panels (0.723 ns),
and **release 1.2 (commit `2f00342`) the signed-off 1.152 GHz part** for 120 Hz panels. Each runs at four
clocks for each pixel of its half of a 1440 x 3200 panel, and `make release-1.2` rebuilds release 1.2's
final layout from its commit. The figures of release 2.0 below are from its release run on a clean clone
of `0b5c54f`, and those of targets outside `make signoff` (`make compare-release`, `power-runs`,
`hold-buffers`) from the same layout built at `a102701`, whose sign-off figures equal the release run's.

<img src="doc/images/dpp_floorplan.png" width="240" alt="Floorplan of release 2.0: bank 0 and bank 1 columns of 256x256 SRAMs, the line buffer column, and the standard cells coloured by unit">

Floorplan of release 2.0's final layout, 191.5 x 305.1 um: tile input orange, configuration purple,
transposer red, rotation buffer yellow, sequencer brown, vertical filter blue, horizontal filter green,
layer FIFO teal, blend and output pink, SRAMs grey, pins as ticks on the edges. The routed layout is
`doc/images/dpp_routed.png`; `make picture` draws both from the final layout.

## Release 2.0, the signed-off 1.3824 GHz part

Release 2.0 runs the same pipe at 0.723 ns in `func` (1.3824 GHz), with the same ports, registers, status
word and nine macros. Its RTL was frozen at `b2fa7ef`. The layout then took back setup margin in the tree,
which now balances each multiplier's stage gates as a group, without an RTL change (`runs/release-2.0.rst`).
`make signoff SIGNOFF_ARGS=--release` on a clean clone of `0b5c54f` rebuilt release 1.2's layout and
release 2.0 from synthesis to GDS and its views, and gave **SIGNOFF PASS dpp-2.0** with the release bars
(31 checks, nothing pending, the record compared equal), and every project check passed, in 68 min 32 s
(beside another run for its first 16 min).

What changed from release 1.2, each change from the path classes of a placement or from a full pass
(`runs/trial-0.723.rst`, `runs/release-2.0-first-pass.rst`, `runs/release-2.0.rst`):

- Six copies of the full flag, one for each unit of the pipe, in place of four; the bank read select kept
  once for each 32-bit slice; a copy of the transposer's ready for its 64 cell gates.
- `dpp_mul` in three stages (`PRODUCT_STAGES` 3, `a` times three slices of `b`), in every filter tap, the
  plane alpha and the blend, and the horizontal filter's 21-bit pairs in two stages. The base path takes
  five cycles and the layer path four more, and the pacing window after a held frame start follows the base
  path.
- Each multiplier stage of the filters and the layer FIFO behind a gate of its own, opened by the valid bit
  beside it, which took 2.8 mW off the workload.
- The sequencer's `DRAIN` and `ANNOUNCE` derived from the units' stage counts, with assertions that no layer
  pixel meets another frame's plane alpha or coefficients.
- An outline derived by the flow from the measured standard-cell area, at 56% and 1.6:1, with the same
  columns and the same pin order on each edge.
- In the layout, each multiplier's stage gates on one leaf of the tree, a 15 ps setup margin in the ECO
  rounds, and a buffer on the launch side of an end that the hold repair leaves short.

The specification change was reviewed before the RTL changed (DR-31 to DR-34), and again after the trial
(DR-35 to DR-41), in `doc/design_review.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, `func` | 0.723 ns, 26 ps uncertainty, 5% OCV | +20.1 ps, TNS 0 (TT +124.8, FF +176.1); `b2fa7ef`: +5.8 | sign-off `slack` |
| Hold, `func` and `shift` | 8 ps uncertainty; at least 6 ps of slack at FF | +8.1 ps at FF, +14.2 ps at SS, both modes; 1,295 hold buffers | sign-off `slack`, `make hold-buffers` |
| Scan shift | 200 MHz, 8 chains within one flop | setup +2,615.7 ps at SS; 8 chains of 2,158 to 2,159 flops, 0 mismatches | sign-off `slack`, `make scan-sim` |
| Clock skew | within 80 ps | 62.1 ps at the registers (sign-off); 62.1 ps at SS and 43.2 ps at FF over flops and SRAM clock pins; SRAM clock transition 79.6 ps at SS | sign-off `clocks`, `make skew` |
| Port budgets | tile 40.33%, status 35.14%, base 50.12%, output 44.94% of the period | in the constraints as shares of the period; port registers within 29.5 ps of their mean clock arrival (limit 36.15) | sign-off `sdc`, `clocks` |
| Outline | die at most 58,422 um2; 56% at 1.6:1; same edges and pin order as release 1.2 | die 191.48 x 305.10 um (58,421.8 um2), core 189.32 x 302.94 um, utilization 56.05%; pin names and order equal on every edge, pins moved by up to 4.9 um | sign-off `goals`, `frozen`; `make layout-report`, `make lef-compare` |
| Edges, layers | tile and status west, base and output east; signals M1 to M7 | 294 pins west, 68 east, 20 south; as specified | `make layout-report`, sign-off `routing` |
| Static IR drop (estimate) | 2% per rail, macros at 4.2 and 2.4 mW | 1.03% (7.21 mV) | sign-off `ir` |
| SLVT share | at most 28% of cells | 13.8% (8,494 of 61,707) | `make layout-report` |
| Power on the workload (estimate) | at most 70 mW | 66.40 mW: macros 38.98 (32.4 of it the IR estimate), flops 12.86, clock 7.83, logic 6.72, leakage 1.29 of these; 55.50 mW at 0.868 ns (release 1.2: 53.1) | sign-off `power`, `goals`; `make power-runs` |
| Pipe-enable endpoints (845) | worst slack at both corners | setup +95.7 ps at SS, +377.7 ps at FF; hold +90.2 ps at SS, +25.8 ps at FF | `make flat-timing` on the sign-off parasitics |
| Coefficient-broadcast endpoints (1,600) | worst slack at both corners | setup +28.9 ps at SS, +316.0 ps at FF; hold +28.5 ps at SS, +12.1 ps at FF | `make flat-timing` |
| Clock gate enables (453), SRAM clock gate enables (9), SRAM inputs (2,010) | worst slack at both corners | gates: setup +42.7 ps at SS, hold +50.0 ps at FF; SRAM gates: setup +250.1 ps at SS, hold +89.4 ps at FF; SRAM inputs: setup +103.2 ps at SS, hold +8.1 ps at FF | `make flat-timing` |
| Sustained source rate at 2:1 | at least 1.0 pixel per clock, across band swaps | 1.8803 (release 1.2: 1.8805); lowest 1.90 over a bank swap, 13 swaps | bench `test=workload`, `make compare-release` |
| Base latency | at most 5 cycles (limit 6) | 5 (release 1.2: 4) | `make compare-release` |
| Frame start after a hidden layer frame | within `W + 64`; tile port refused at most 9 clocks after a `base_sof` ends one | `W + 52` at worst (release 1.2: `W + 47`); 8 clocks (8); 0 panel slots missed | `make compare-release` |
| Function of release 1.2 | every output pixel and status word, in order | 12 of 12 bench runs equal | `make compare-release` |
| Cells | about 50,000 (estimate) | 53,252 after synthesis, 61,707 placed, 17,268 flops | sign-off `size`, `placement` |
| Equivalence | proved | final netlist equal to the synthesized RTL; every register's next state proved against the RTL; placed netlist equal to the RTL in CI | sign-off `equiv`, `rtl`; `make equiv` |
| DRC, LVS | clean | 0 DRC and router violations; LVS clean; global route left 3 gcell edges over capacity on M3 | sign-off `drc`, `routing`, `lvs` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.0%; 30 of 30 and 19 of 20 | sign-off `coverage`, `mutants` |

Figures that pass through the SRAM macros (their timing, power and the IR drop) rest on typical-only views
and are estimates. `doc/integration.rst` says which part and clock serve which panel, with the power of
each. The earlier full passes are in `runs/release-2.0-first-pass.rst`.

## Release 1.2, the signed-off 1.152 GHz part

Release 1.2 (commit `2f00342`) gates each SRAM's clock and more registers and keeps release 1.1's
function and abstract. It was signed off with the release bars (SIGNOFF PASS `dpp-1.2`, 31 checks, record
compared equal) on a clean clone of `2f00342`: setup +27.8 ps and hold +7.2 ps at 0.868 ns, 53.1 mW on the
workload, die 56,599 um2, 55,358 cells placed. Its README at that commit has its full table of targets, and
`runs/release-1.2.rst` its record. Release 1.1 is commit `3f9c458` and release 1.0 commit `4e8f2d5`, each
signed off. Each is rebuilt from its own commit in a clone of its own:

```
git clone REPOSITORY dpp-1.2 && cd dpp-1.2 && git checkout 2f00342
make eco handoff                   # release 1.2's layout and views
make signoff                       # its sign-off run and checks (it rebuilds release 1.1 for its frozen check)
```

On the main line, `make release-1.2` rebuilds release 1.2's final layout from its commit in `build/r12`
(6 min 28 s), as the start of release 2.0's frozen check.

## Closed and open

Closed: the release 2.0 specification, interface and review rows (`doc/`); the trial at 0.723 ns and its
path classes; the RTL changes, frozen at `b2fa7ef`; `make compare-release` against release 1.2 on all
twelve runs; the outline goal in the limits; the setup margin at SS taken back in the tree and the ECO
round; the release run of release 2.0 with SIGNOFF PASS; its hand-off views in `views/`, and its power
under four bench runs at 0.723 and 0.868 ns.

Open:

- Global route leaves 3 gcell edges over capacity on M3, each by one track, in the channel along bank 0's
  west pin face, where the three stacked macros' read and write data run vertically. Detailed routing
  clears them with 0 violations.
- Three mutants fell outside the count by the sign-off command's own rule or survived it, with no test
  written for them. Mutants 7 and 15 were set aside without proof and redrawn: each changes only a RAM's
  idle pins, unused reads, the order of words or scan mode. Mutant 108 (`state == BANKS` stuck at 1 for
  `pass_taps` in the sequencer) survived in the control set (19 of 20), as in release 1.2. It changes the
  register only between passes, where no column is injected, so no port can tell.
- No chip-level run has used the views. They are read back in a small top only (`make handoff-check`).
- Release 2.0 at 0.868 ns has the project's own power figure (55.50 mW) but no sign-off run at that clock.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the model's tests, the bench with
coverage and mutants through the sign-off command, `make gated-reset`, `make prove-enables`, synthesis
through global placement with the floorplan and scan checks, the equivalence of the placed netlist with the
RTL, and the early sign-off run on the placed layout. `make eco` builds the layout to its final GDS, `make
handoff` the hand-off views, and `make views` copies the abstract and the timing models into `views/` for
the commit. `make signoff` rebuilds everything from the checkout, release 1.2's final layout among it
(`make release-1.2`, the start of the frozen check), runs the sign-off command (`signoff run
signoff/dpp.toml`) and then the project's checks on the final files. `make compare-release` runs the
bench's twelve runs on this RTL and on release 1.2's and compares every output pixel and status word,
`make path-classes` groups the failing setup paths of a placement, `make worst-paths` the worst setup
endpoints of the final layout by class with their clock arrivals, `make lef-compare` sets the abstract
against release 1.2's, `make hold-buffers` counts the hold buffers of each repair, `make power-duty` counts the SRAM and
enable duties on the workload, and `make power-runs` gives the final layout's power under several bench
runs. The sign-off command `signoff` and SymbiYosys (`sby`) must be installed; the synthesis, layout,
simulation and equivalence tools are listed in `tools/README.rst`.

| Folder | Contents |
|---|---|
| `doc/` | Specification (`spec.rst`), interface (`interface.rst`), integration notes, design review |
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | Simulation models of the SRAM macros |
| `model/` | Bit-exact reference model in Python and its tests |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Test inputs, the project's own reset, scan and formal checks, and the duty counter |
| `constraints/` | Timing constraints of both modes |
| `flow/` | Floorplan, pins, macros, power grid, scan, placement, clock tree, routing and ECO scripts |
| `scripts/` | The project's own checks and pictures |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `views/` | Abstract and timing models, copied from the hand-off build by `make views` |
| `runs/` | Table and records of the runs |
