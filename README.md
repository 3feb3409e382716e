# jonava-dpp

`dpp` is one inline-rotation display pipe, hardened flat on ASAP7 as a hard macro. It takes a source layer
as 8x8 tiles, turns it by 90 or 270 degrees in a two-bank rotation buffer, scales it with a 4-tap vertical
and a 6-tap horizontal polyphase filter, and blends it with a plane alpha over the base stream from the
upstream mixer, with nine SRAM macros and about 50,000 standard cells.

**Release 2.2 (commit `16e0568`) is the signed-off 1.3824 GHz part** for 144 Hz panels (0.723 ns), and **release 1.2 (commit
`2f00342`) the signed-off 1.152 GHz part** for 120 Hz panels. Each runs at four clocks for each pixel of
its half of a 1440 x 3200 panel. Release 2.2 is release 2.1 (commit `a6c60cc`) with one more status flag,
`STATUS[4]` (`unseen`), drawn in release 2.1's metal and via layers alone on its spare cells. Its abstract
is byte for byte release 2.1's and release 2.0's, so a chip takes it in their place with new timing models,
netlist and GDS. Release 2.2's figures below are from its release run on a clean clone of `16e0568`
(SIGNOFF PASS `dpp-2.2` with the release bars, 32 checks), its record run on a clean clone of `e8cda30`,
and the runs named in the table.

<img src="doc/images/dpp_floorplan.png" width="240" alt="Floorplan of release 2.1: bank 0 and bank 1 columns of 256x256 SRAMs, the line buffer column, and the standard cells coloured by unit"> <img src="doc/images/dpp_spares.png" width="240" alt="The 67 spare islands of release 2.1 over the floorplan, coloured by the unit whose region holds them"> <img src="doc/images/dpp_unseen.png" width="240" alt="Release 2.2's metal change: the 18 used spares and the wiring of the 36 edited nets on M2 to M5">

Floorplan of release 2.1's final layout, 191.5 x 305.1 um (left): tile input orange, configuration purple,
transposer red, rotation buffer yellow, sequencer brown, vertical filter blue, horizontal filter green,
layer FIFO teal, blend and output pink, SRAMs grey, pins as ticks on the edges. Middle, its 67 spare
islands by unit. Right, release 2.2's metal change: the 18 spares it uses (red) and its wires by layer. The
routed layout is `doc/images/dpp_routed.png`; `make picture`, `make spare-picture` and `make r22-picture`
draw them from the final layouts.

## Release 2.2

Release 2.2 is an ECO of release 2.1. The main line keeps release 2.1's RTL, bench, model and flow, so that
`make` rebuilds release 2.1's database. The RTL, bench and model changes are `eco/rtl.patch`,
`eco/tb.patch` and `eco/model.patch`, which `make r22-src` applies to a copy in `build/r22/src`, and
`eco/dpp.toml` is the sign-off configuration `dpp-2.2`, with its own design description
(`eco/design.json`), `[frozen]` table against the rebuilt release 2.1 and four `[[fault]]` entries for the
new logic. `make signoff` builds release 2.1's layout, checks it against `views/dpp_base.digest`,
synthesizes the patched copy (the reference of `equiv`), draws the edit file `eco/unseen.tcl` with the
metal-only stage (`make r22-metal`), extracts, writes the views (`make r22-handoff`), runs the sign-off
command on `eco/dpp.toml` and then every project check on the changed layout. `make signoff-2.1` signs off
release 2.1 on its own layout. The record is `runs/release-2.2.rst`.

`make signoff SIGNOFF_ARGS=--release` on a clean clone of `16e0568`, with the locked limits beside it, built
release 2.1 and release 2.2 from the checkout and gave **SIGNOFF PASS dpp-2.2** with the release bars (32
checks, nothing pending, the record compared equal in 16 items, the goals met, about 40 minutes), and
every project check passed. Before it,
`make signoff SIGNOFF_ARGS=--record` on a clean clone of `e8cda30` built release 2.1 and release 2.2 from the
checkout and gave **SIGNOFF PASS dpp-2.2** (31 checks, nothing failed, the record written to
`runs/signoff.csv`), and every project check passed. Its release 2.1 base is byte for byte that of release
2.1's release run (final DEF md5 `5e4421e3`), and its changed DEF, like the release run's, that of the main checkout's build (md5
`6e0988e0`). The power runs, the comparison with release 1.2 and the rerouted endpoints' slack are from the
main checkout's build of the same layout.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function | `unseen` set when a layer frame with `layer_enable` 1 ends with no pixel shown, write 1 to clear, a set wins | bench 12 of 12 runs with every `STATUS` read checked against the model with bit 4; the model's 54 tests | sign-off `bench`; CI |
| Faults of the new logic | each caught by the bench | 4 of 4 (set never fires, set without `layer_enable`, clear by any bit, `frame_seen` never cleared) | sign-off `faults` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.83% and 99.03%; 30 of 30 and 20 of 20 | sign-off `coverage`, `mutants` |
| Function of release 1.2 | every output pixel and status word equal, `STATUS[4]` alone masked | 12 of 12 runs equal (4 of 12 differ without the mask) | `make compare-release DESIGN_JSON=eco/design.json` |
| Metal-only change | base layers, ports, pins, pin order and outline of release 2.1 | `frozen` 5 of 5: 0 cells added, removed, resized or moved, 36 nets rerouted; digest check PASS before and after the edit (34 items) | sign-off `frozen`; `make r22-metal` |
| Equivalence | proved, nothing undecided | the changed netlist equal to the patched RTL's synthesis and to the patched RTL, 17,328 registers | sign-off `equiv`, `rtl` |
| Spare cells | the used ones listed, the rest intact | 18 used in 4 islands (`spare_blend_0`, `spare_blend_1`, `spare_config_0`, `spare_sequencer_0`), 987 left; spare check PASS | `make spare-report`, spare check |
| Masks | fewest metal and via layers | M1 to M5 and V1 to V4; no other net and no clock net moved; 0 router violations | `make r22-metal` wiring table |
| Setup at SS, `func` | 0.723 ns; at least +15 ps | +19.7 ps, TNS 0 (TT +131.9, FF +180.6); release 2.1: +19.6 | sign-off `slack` |
| Hold, `func` and `shift` | at least 6 ps at FF | +7.7 ps at FF, +14.8 ps at SS, both modes (2.1: +7.8, +13.2) | sign-off `slack` |
| Rerouted nets' endpoints | none below the bars | 378 checks: setup at least +52.0 ps (predicted +51.1), hold at least +30.2 ps (predicted +29.5); new flops' D: setup +57.5 ps at SS, hold +41.6 ps at FF | `make r22-metal` |
| Scan shift | 8 chains within one flop | setup +2,612.8 ps at SS; release 2.1's chains with the three used flops in their places, 0 mismatches | sign-off `slack`, `make scan-sim` |
| Clock skew | within 80 ps | 68.5 ps at SS, 46.1 ps at FF over flops and SRAM clock pins | sign-off `clocks`, `make skew` |
| Outline, pins, abstract | release 2.1's | die 191.48 x 305.10 um (58,421.8 um2); abstract byte for byte `views/dpp.lef` | sign-off `goals`, `rebuilt`; `make lef-compare` |
| Power on the workload (estimate) | at most 70 mW | 66.32 mW (2.1: 66.31); power runs 66.24, 53.64, 57.41 and 49.10 mW, as release 2.1's | sign-off `power`; `make power-runs` |
| Static IR drop (estimate) | 2% per rail | 0.98% (6.88 mV) | sign-off `ir` |
| DRC, LVS | clean | 0 DRC and router violations; LVS clean | sign-off `drc`, `lvs`, `routing` |
| Sustained source rate at 2:1 | at least 1.0 pixel per clock | 1.8803 | sign-off `goals` |
| Hand-off views | abstract unchanged; new timing models, netlist, SPEF, SDC, GDS | every stream port within 15 ps of the netlist at SS, TT and FF; models committed in `eco/views/` | `make handoff-check`, sign-off `rebuilt` |

## Release 2.1, the base of release 2.2

Release 2.1 keeps release 2.0's RTL (frozen at `b2fa7ef`), function, testbench, ports, pins, pin order and
outline. The flow adds a spare stage after global placement: 67 islands of 15 RVT cells (a scan flop and 14
tied gates with their own ties), 1,005 cells and 108.4 um2, placed from each unit's register region, denser
in the control units than in the filters' multiplier arrays, and kept away from the macro columns and their
pin faces. The spare flops are ungated sinks of the tree and sit on the eight scan chains. A check after
every stage of the flow keeps the spares in place and connected to their ties, the clock and the chains
only. `make metal-eco` is the metal-only ECO stage for release 2.2. It was tried once on a copy of this
layout and passed the sign-off checks `frozen` (base layers, ports, pins, pin order, outline), `slack` and
`clocks`. `make base-digest` writes the digest of the final DEF's components and the GDS base layers,
which is committed as `views/dpp_base.digest`, and the metal-only stage checks the rebuilt base against it
before any edit (`runs/release-2.1.rst`, `runs/metal-eco-trial.rst`).

`make signoff SIGNOFF_ARGS=--release` (now `make signoff-2.1`) on a clean clone of `a6c60cc` built the layout from synthesis to GDS
and its views and gave **SIGNOFF PASS dpp-2.1** with the release bars (31 checks, nothing pending, the
record compared equal, `frozen` against release 2.0's rebuilt layout), and every project check passed
(52 min 22 s).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, `func` | 0.723 ns, 26 ps uncertainty, 5% OCV; at least +15 ps | +19.6 ps, TNS 0 (TT +131.9, FF +180.7); release 2.0: +20.1 | sign-off `slack` |
| Hold, `func` and `shift` | 8 ps uncertainty; at least 6 ps of slack at FF | +7.8 ps at FF, +13.2 ps at SS, both modes (2.0: +8.1, +14.2); 1,421 hold buffers | sign-off `slack`, `make hold-buffers` |
| Scan shift | 200 MHz, 8 chains within one flop | setup +2,611.2 ps at SS; 8 chains of 2,166 to 2,167 flops with the spare flops, 0 mismatches | sign-off `slack`, `make scan-sim` |
| Clock skew | within 80 ps | 68.6 ps (sign-off; 2.0: 62.1); 68.5 ps at SS and 46.1 ps at FF over flops and SRAM clock pins; SRAM clock transition 78.7 ps at SS | sign-off `clocks`, `make skew` |
| Port budgets | tile 40.33%, status 35.14%, base 50.12%, output 44.94% of the period | in the constraints as shares of the period; port registers within 25.2 ps of their mean clock arrival (limit 36.15) | sign-off `sdc`, `clocks` |
| Outline and pins | die at most 58,422 um2; release 2.0's ports, pins, pin order and outline | die 191.48 x 305.10 um (58,421.8 um2), utilization 56.18% (55.99% without the spares); 0 changes to ports, pins, pin order and outline against release 2.0; abstract byte for byte release 2.0's | sign-off `goals`, `frozen`; `make layout-report`, `make lef-compare` |
| Spare cells | about 64 islands, about 1.5% of the placed cells, at most 2% of the cell area, every cell within 30 um of an island (aim) | 67 islands, 1,005 cells, 1.60% of 62,734 cells, 0.98% of the cell area; 95% of cells within 17.4 um, 31 cells (in the channels above and below the bank columns, and two scan port buffers) over 30 um, at most 49.0 um | `make spare-report` |
| Edges, layers | tile and status west, base and output east; signals M1 to M7 | 294 pins west, 68 east, 20 south; as specified | `make layout-report`, sign-off `routing` |
| Static IR drop (estimate) | 2% per rail, macros at 4.2 and 2.4 mW | 0.98% (6.87 mV) | sign-off `ir` |
| SLVT share | at most 28% of cells | 8.1% (5,070 of 62,734; 2.0: 13.8%) | `make layout-report` |
| Power on the workload (estimate) | at most 70 mW | 66.31 mW: macros 38.98 (32.4 of it the IR estimate), flops 12.97, clock 7.82, logic 6.54, leakage 1.24 of these; release 2.0: 66.40 | sign-off `power`, `goals`; `make power-runs` |
| Pipe-enable endpoints (845) | worst slack at both corners | setup +109.0 ps at SS, +391.1 ps at FF; hold +76.7 ps at SS, +19.7 ps at FF | `make flat-timing` on the sign-off parasitics |
| Coefficient-broadcast endpoints (1,600) | worst slack at both corners | setup +20.5 ps at SS, +317.7 ps at FF; hold +36.5 ps at SS, +13.0 ps at FF | `make flat-timing` |
| Clock gate enables (453), SRAM clock gate enables (9), SRAM inputs (2,010) | worst slack at both corners | gates: setup +33.2 ps at SS, hold +59.4 ps at FF; SRAM gates: setup +231.1 ps at SS, hold +91.2 ps at FF; SRAM inputs: setup +75.6 ps at SS, hold +8.2 ps at FF | `make flat-timing` |
| Sustained source rate at 2:1 | at least 1.0 pixel per clock, across band swaps | 1.8803 | bench `test=workload`, sign-off `goals` |
| Function of release 1.2 | every output pixel and status word, in order | 12 of 12 bench runs equal; RTL unchanged since release 2.0 | `make compare-release` (run for release 2.0) |
| Cells | about 50,000 (estimate) | 53,252 after synthesis, 62,734 placed (1,005 of them spares), 17,268 flops and 67 spare flops | sign-off `size`, `placement` |
| Equivalence | proved | final netlist equal to the synthesized RTL; every register's next state proved against the RTL; placed netlist with the spares equal to the RTL in CI | sign-off `equiv`, `rtl`; `make equiv` |
| DRC, LVS | clean | 0 DRC and router violations; LVS clean; global route left 4 gcell edges over by one track at the two bank pin faces (2.0: 3) | sign-off `drc`, `routing`, `lvs` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.0%; 30 of 30 and 20 of 20, with mutant 108 set aside by the command's rule and proved equal to the design at every port (`make prove-mutant108`) | sign-off `coverage`, `mutants` |
| Metal-only change | frozen with base layers, slack and clocks, hold at least 6 ps at FF | trial of 8 spares and 17 nets: `frozen` 5 of 5, `slack` 45 of 45 (hold +7.7 ps at FF), `clocks` 10 of 10; M1 to M7 and V1 to V6 changed, no clock wiring moved | `make metal-eco` and sign-off `--only` runs (`runs/metal-eco-trial.rst`) |

Figures that pass through the SRAM macros (their timing, power and the IR drop) rest on typical-only views
and are estimates. `doc/integration.rst` says which part and clock serve which panel, with the power of
each, and how a metal-only change is made on the spares.

## Release 2.0

Release 2.0 (commit `0b5c54f`) is the first 1.3824 GHz part, with release 1.2's function and pin order in a
larger outline. Its RTL was frozen at `b2fa7ef`, the layout balanced each multiplier's stage gates as a
group, and it was signed off with the release bars (SIGNOFF PASS `dpp-2.0`, 31 checks, record compared
equal) on a clean clone of `0b5c54f`: setup +20.1 ps and hold +8.1 ps at 0.723 ns, 66.40 mW on the
workload, 61,707 cells placed. Its README at that commit has its full table, and `runs/release-2.0.rst` its
record. It has no spare cells. On the main line, `make release-2.0` rebuilds its final layout from its
commit in `build/r20` (byte for byte the DEF of its release run), as the start of release 2.1's frozen check
and of `make lef-compare`.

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
(6 min 28 s), as the start of release 2.0's frozen check, and `make compare-release` takes release 1.2's
RTL from its commit.

## Closed and open

Closed: release 2.2's patches of the RTL, bench and model, its four faults, the comparison with release 1.2
with `STATUS[4]` masked, the metal change on 18 spares with its base digest check before and after, its
estimate and extracted slack of every rerouted endpoint, its views, picture and power runs, `equiv` and
`rtl` with nothing undecided, and the sign-off of `dpp-2.2` with every project check on the changed layout.
The specification, `doc/interface.rst` and `doc/integration.rst` describe release 2.2, and
`doc/design_review.rst` holds its review rows DR-49 to DR-56. Release 2.1 keeps its sign-off
(`a6c60cc`).

Open:

- No mutant of the sign-off command's draw falls in the new logic. The four faults stand in for them.
- The set-wins case of `unseen` is swept through `clipped`'s set edge, on which `unseen` is set by the same
  frames. The bench checks that the two read alike at every step.
- The 30 um aim for the distance from a cell to the nearest island is missed by 31 of 61,729 cells (at most
  49.0 um). They stand in the channels above and below the bank columns, where the plan allows no island,
  and two of them are scan port buffers on the south edge.
- The repair after the tree still speeds up about 2,700 cells on paths that end over 50 ps above its
  margin (`runs/release-2.1.rst`).
- Global route of release 2.1 leaves 4 gcell edges over capacity by one track each, in the channels along the
  two bank pin faces. Detailed routing clears them with 0 violations.
- Mutant 108 is proved equal to the design at every port with `scan_en` held low, by induction on the
  sequencer and vertical filter from a common start state (`runs/mutant-108.rst`). The sign-off command set
  it aside by its own rule. Mutants 7 and 15 were set aside by that rule without proof.
- No chip-level run has used the views. They are read back in a small top only (`make handoff-check`).
- Releases 2.1 and 2.2 at 0.868 ns have no power figure or sign-off run of their own. Release 2.0's project
  figure there was 55.50 mW.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the model's tests, the bench with
coverage and mutants through the sign-off command, `make gated-reset`, `make prove-enables`, `make
prove-mutant108` with its failing control, release 2.2's patched copy with its model's tests and its bench,
coverage, mutants and faults, synthesis through global placement with the floorplan and scan checks, the
spare check and spare report with their failing cases, the equivalence of the placed netlist with the RTL,
and the early sign-off run on the placed layout. `make eco` builds release 2.1's layout to its final GDS,
`make handoff` its hand-off views, and `make views` copies the abstract and the timing models into `views/`.
`make signoff` rebuilds release 2.1 and then release 2.2 from the checkout and signs off release 2.2
(`signoff run eco/dpp.toml` and the project's checks on the changed files). `make signoff-2.1` signs off
release 2.1 (`signoff run signoff/dpp.toml`), with release 2.0's final layout as the start of its frozen
check (`make release-2.0`).

Other targets: `make spare-report` and `make spare-picture` report and draw the spare islands of a layout,
and `make spare-check-test` shows the spare check failing with one spare removed. `make base-digest` writes
the digest of the final layout's base, `make base-digest-check` checks a layout against the committed one,
and `make base-digest-test` shows the check failing on a cell moved in the DEF or in the GDS. `make
metal-eco METAL_ECO_EDITS=FILE` makes a metal-only change with the spares on the final database and writes
its sign-off configuration to `build/metal_eco/dpp.toml`. `make compare-release` runs the bench's twelve
runs on this RTL and on release 1.2's and compares every output pixel and status word (with
`DESIGN_JSON=eco/design.json`, release 2.2's), `make path-classes`
groups the failing setup paths of a placement, `make worst-paths` the worst setup endpoints of the final
layout by class with their clock arrivals, `make lef-compare` sets the abstract against release 2.0's,
`make hold-buffers` counts the hold buffers of each repair, `make power-duty` counts the SRAM and enable
duties on the workload, and `make power-runs` gives the final layout's power under several bench runs. The
sign-off command `signoff` and SymbiYosys (`sby`) must be installed; the synthesis, layout, simulation and
equivalence tools are listed in `tools/README.rst`.

| Folder | Contents |
|---|---|
| `doc/` | Specification (`spec.rst`), interface (`interface.rst`), integration notes, design review |
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | Simulation models of the SRAM macros |
| `model/` | Bit-exact reference model in Python and its tests |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Test inputs, the project's own reset, scan and formal checks, and the duty counter |
| `constraints/` | Timing constraints of both modes |
| `flow/` | Floorplan, pins, macros, power grid, scan, spare islands, placement, clock tree, routing, ECO and metal-only ECO scripts |
| `scripts/` | The project's own checks and pictures |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `views/` | Abstract and timing models, copied from the hand-off build by `make views`, and the digest of the released base layers |
| `eco/` | Release 2.2: the RTL, bench and model patches, its faults, design description, sign-off configuration, edit file and timing models |
| `runs/` | Table and records of the runs |
