# jonava-dpp

`dpp` is one inline-rotation display pipe, hardened flat on ASAP7 as a hard macro. It takes a source layer
as 8x8 tiles, turns it by 90 or 270 degrees in a two-bank rotation buffer, scales it with a 4-tap vertical
and a 6-tap horizontal polyphase filter, and blends it with a plane alpha over the base stream from the
upstream mixer, with nine SRAM macros and about 50,000 standard cells.

**Release 1.2 (commit `2f00342`) is the signed-off 1.152 GHz part.** It runs at four clocks for each pixel
of its half of a 1440 x 3200, 120 Hz panel, and `make release-1.2` rebuilds its final layout from that
commit. **Release 2.0, the 1.3824 GHz speed grade for 144 Hz panels (0.723 ns), is in progress on the main
line and is not signed off.** The sections below say which commit each figure comes from: the release 1.2
figures are from its recorded run at `d7b9797` and its release run at `2f00342`.

<img src="doc/images/dpp_floorplan.png" width="240" alt="Floorplan as built: bank 0 and bank 1 columns of 256x256 SRAMs, the line buffer column, and the standard cells coloured by unit">

Floorplan as built, 188.5 x 300.2 um: tile input orange, configuration purple, transposer red, rotation
buffer yellow, sequencer brown, vertical filter blue, horizontal filter green, layer FIFO teal, blend and
output pink, SRAMs grey, pins as ticks on the edges. Buffers added in layout count with the unit they serve.
The routed layout is `doc/images/dpp_routed.png`; `make picture` draws both from the final layout.

## Release 1.2

Release 1.2 is the main line, recorded at commit `d7b9797` and released at commit `2f00342`. It keeps release 1.1's function cycle for cycle and
its ports, pins, pin order, outline and macro places, so its abstract is release 1.1's byte for byte and it
drops into the chip in the same place. It recovers power, because release 1.1 spent 27.9 of its 79.9 mW on
the nine SRAM clock pins, which saw every edge although the SRAMs are accessed in only 7 to 31% of the
workload's cycles (`runs/power.rst`):

- Each SRAM wrapper gates its macro's clock. The gate is an `ICGx4` or larger beside the macro's clock pin,
  and its enable is a register loaded one cycle ahead with that macro's next access. An assertion in each
  wrapper checks every access against it in every bench run, and `make prove-enables` proves it by induction.
- 766 free-running flops that load in few cycles sit behind 13 new clock gates and the bank write gates. A
  register with a synchronous reset is gated by its load condition OR the reset, and `make gated-reset`
  checks all 37 of them after each reset of the bench's reset run.
- The clock tree is built of buffers from `BUFx4` to `BUFx12` sized by load, where release 1.1 had `BUFx12`
  alone.

The layout is a new run from synthesis on release 1.1's floorplan scripts. Its ECO rounds and its final
report read the parasitics as the sign-off command extracts them, and the hand-off models are written from
that extraction. The specification change was reviewed before the RTL changed (DR-22 to DR-30 in
`doc/design_review.rst`), and the run is recorded in `runs/release-1.2.rst`.

`make signoff SIGNOFF_ARGS=--record` on a clean clone of commit `d7b9797` rebuilt release 1.1's final
layout from its commit, release 1.2 from synthesis to GDS and its views, and the sign-off command ended with
`SIGNOFF PASS dpp-1.2`: 30 checks passed, nothing pending, `frozen` among them (ports, pins, pin order and
outline unchanged against release 1.1's final layout). The project's checks passed on the same files, in
43 min in all.

**Release 1.2 is signed off.** `make signoff SIGNOFF_ARGS=--release` on a clean clone of commit `2f00342`
ended with `SIGNOFF PASS dpp-1.2`: 31 checks passed with the release bars, `record` among them (all 14
recorded figures equal), nothing pending, and every project check passed on the same files, in 43 min 39 s.

Power on the workload run (`test=workload`, the sign-off `power` check at TT), in mW:

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Total (`power_mw`) | 79.9 | 53.1 |
| SRAM macros (`macro_power_mw`), IR estimate included | 56.4 | 32.6 |
| Flops (`sequential_power_mw`) | 10.6 | 9.6 |
| Clock tree and gates (`clock_power_mw`) | 7.3 | 5.4 |
| Logic and hold buffers (`combinational_power_mw`) | 5.6 | 5.5 |
| Leakage (`leakage_power_mw`, part of the above) | 1.2 | 1.2 |

The macro figure includes the fixed IR estimate of 27.0 mW that the limits add to the nine SRAMs whatever
they do. The rest of the SRAMs' figure fell from 29.4 to 5.6 mW as their clocks stopped between accesses: each is
now clocked in 6.7 to 8.2% (rotation buffer) or 30.3 to 31.1% (line buffers) of the cycles.

## Earlier releases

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

Both were checked on clean clones: release 1.1's `make release-1.1 r11-handoff` rebuilt its layout and
views in 8 min 45 s, with a final DEF equal byte for byte to the one that `make release-1.1` on the main
line builds, and its power check gave release 1.1's recorded 79.945 mW; release 1.0's `make floorplan` ran
through synthesis and the floorplan. On the main line, `make release-1.1` rebuilds release 1.1's final
layout from its commit in `build/r11`, as the start of the sign-off's frozen check.

## Targets and results

Every figure below comes from the recorded run of release 1.2 at `d7b9797` unless the row says otherwise;
the release run at `2f00342` gave the same recorded figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Power on the workload (estimate) | at most 55 mW (release 1.2) | 53.1 mW, 32.6 of it in the SRAM macros with their 27.0 mW IR estimate; release 1.1 79.9 mW | sign-off `power` |
| Setup at SS, 0.63 V, 100 C, func | 1.152 GHz (868 ps), 26 ps uncertainty, 5% OCV | +27.8 ps, TNS 0 (+182.6 ps at TT, +236.5 ps at FF); release 1.1 +10.0 ps | sign-off `slack` |
| Hold, func and shift | 8 ps uncertainty; at least 6 ps of slack at FF | +7.2 ps at FF, +13.4 ps at TT, +13.1 ps at SS, TNS 0, in both modes; release 1.1 +8.0 ps at FF | sign-off `slack` |
| Scan shift | 200 MHz, 8 chains | setup +2,549.7 ps at SS; 8 chains of 1,873 to 1,874 flops, 0 mismatches | sign-off `slack`, `make scan-sim` |
| Clock skew | within 80 ps | 49.5 ps at the registers (sign-off); 54.4 ps at SS and 44.9 ps at FF over flops and SRAM clock pins, insertion 329 ps at SS | sign-off `clocks`, `make skew` |
| SRAM clock pins | transition inside the model's table (227 ps) | at most 80.2 ps at SS and 36.2 ps at FF, each driven by its gate (`ICGx4`, `ICGx4DC` or `ICGx5`), 6 to 23 ps ahead of the mean flop at SS (5 to 26 ps at FF) | sign-off `electrical`, `make skew` |
| Port budgets | tile 350, base 435, output 390, status 305 ps | in the constraints; port registers within 19.3 ps of their mean clock arrival; every input buffered | sign-off `sdc`, `clocks`, `electrical` |
| Outline | near 1.6:1 at 56% utilization; die at most 57,300 um2 | die 188.51 x 300.24 um (56,599 um2), core 186.35 x 298.08 um, utilization 55.83%; ports, pins, pin order and outline those of release 1.1 | sign-off `goals`, `frozen`, `make layout-report` |
| Edges | tile and status west, base and output east | 294 pins west, 68 east, 20 south | `make layout-report` |
| Layers | signals M1 to M7, M8 and M9 power only | as specified | sign-off `routing`, `make layout-report` |
| Static IR drop (estimate) | 2% per rail | 1.12% (7.8 mV) | sign-off `ir` |
| SLVT share | at most 28% of cells | 7.7% (4,248 of 55,358) | `make layout-report` |
| Pipe-enable endpoints (704) | worst slack at both corners | setup +182.0 ps at SS, +476.4 ps at FF; hold +116.1 ps at SS, +51.5 ps at FF | `make flat-timing` on the sign-off parasitics |
| Coefficient-broadcast endpoints (1,200, scan outputs left out) | worst slack at both corners | setup +32.6 ps at SS, +393.6 ps at FF; hold +62.1 ps at SS, +28.9 ps at FF | `make flat-timing` on the sign-off parasitics |
| Clock gate enables (363 gates) | worst slack at both corners | setup +73.8 ps at SS, +243.6 ps at FF; the nine SRAM gates +243.5 ps at SS; hold +132.2 ps at SS, +62.7 ps at FF | `make flat-timing` on the sign-off parasitics |
| SRAM inputs (2,010) | hold at FF, the thinnest class | +8.2 ps at FF, +64.0 ps at SS; release 1.1 +8.3 ps at FF | `make flat-timing` on the sign-off parasitics |
| Sustained source rate at 2:1 | at least 1.0 pixel per clock, across band swaps | 1.8805 over the run; lowest 1.90 over any 360-clock window across a bank swap, 13 swaps | bench `test=workload` |
| Panel slots after a hidden layer frame | none missed | 0 in every part of `test=hidden` | bench `test=hidden` |
| Base latency without back-pressure | at most 6 cycles | 4 (`test=panel`); frame starts held after a hidden layer frame meet their own rule (at most 111 of W + 64 clocks) | bench |
| Function of release 1.1 | cycle for cycle | every line that the twelve bench runs print is the same on release 1.1's RTL and on release 1.2's | bench on both RTLs |
| Cells | about 50,000 (estimate) | 47,978 after synthesis, 55,358 placed with buffers and tree | sign-off `size`, `placement` |
| Hold buffers | about 6,000 (plan) | 895: 526 port inputs, 41 SRAM inputs, 151 scan shift, 177 register to register; release 1.1 1,767 | `make hold-buffers` |
| Equivalence | proved | `equiv`: final netlist equal to the synthesized RTL (proof); `rtl`: 14,286 of 15,301 register next states proved against the RTL, the multipliers' products on 64 random runs of 20,000 cycles; `make equiv` (CI): placed netlist equal to the RTL (proof); `make equiv-release`: against release 1.1's RTL all but the nine SRAM clock pins proved | sign-off `equiv`, `rtl`; `make equiv`, `equiv-release` |
| SRAM accesses inside their clock enable | every access, in every run | proved by induction on the rotation buffer and the vertical filter; the wrapper assertion holds in every bench run | `make prove-enables`, bench |
| DRC, LVS | clean | 0 DRC and router violations; LVS clean | sign-off `drc`, `routing`, `lvs` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.0%; 30 of 30 and 19 of 20 (20 of 20 in the release run, the survivor set aside) | sign-off `coverage`, `mutants` |
| Hand-off views | GDS, LEF, netlist, Liberty | rebuilt views equal the committed ones in `views/`; LEF equal to release 1.1's byte for byte; read back within 0.5 ps of the netlist at every stream port | sign-off `rebuilt`, `make handoff-check` |

Figures that pass through the SRAM macros (their timing, power and the IR drop) rest on typical-only views
and are estimates. `runs/` holds the table of runs and a record of each run that decided something.

## Closed and open

Closed: the specification and review table (`doc/`), the reference model, the RTL at full size with
`HTAPS` 6, the testbench (twelve runs, all in the sign-off list), constraints for both modes, the flow from
synthesis to GDS with a scripted ECO stage, the hand-off views, the integration notes
(`doc/integration.rst`), `make signoff`, and the project's own checks (`make gated-reset`, `xcheck`,
`scan-sim`, `layout-report`, `skew`, `flat-timing`, `handoff-check`). Releases 1.0 (`4e8f2d5`) and 1.1
(`3f9c458`) are signed off with the release bars, and so is release 1.2 (`2f00342`).

Open and weak points:

- A control mutant in the sequencer (`state == BANKS` stuck at 1 for `pass_taps`) survived the recorded run
  and was set aside by the sign-off command's own analysis in the release run. It changes the register only
  between passes, where no column is injected, so no port can tell.
- Release 1.2's RTL is not proved equal to release 1.1's as a whole. `make equiv-release` proves every
  compare point but the nine SRAM clock pins, which differ wherever a gate is closed; the equivalence checker
  compares macros at their pins in each cycle and takes no invariant. The invariant that every access falls
  inside its gate's enable is proved by `make prove-enables` (by induction, on the rotation buffer and the
  vertical filter alone, scan mode left out) and checked by an assertion in every bench run. The target
  fails for that reason and is not part of `make signoff`.
- In the sign-off `rtl` check the multipliers' products (about 1,000 of 15,300 register next states) rest on
  random cycles rather than a proof.
- The clock tree builder's result moves between runs of nearly the same netlist: a trial made 1,368 buffers
  and drew 4.4 mW in the tree, the final run 1,807 buffers (`runs/release-1.2.rst`).
- No chip-level run has used the hand-off views; they are read back in a small top only.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the model's tests, the bench with
coverage and mutants through the sign-off command, `make gated-reset`, `make prove-enables`, synthesis
through global placement with the floorplan and scan checks, the equivalence of the placed netlist with the
RTL, and the early sign-off run on the placed layout. `make eco` builds the layout to its final GDS, `make
handoff` the hand-off views, and `make views` copies the abstract and the timing models into `views/` for
the commit. `make signoff` rebuilds everything from the checkout, release 1.1's layout among it
(`make release-1.1`), runs the sign-off command (`signoff run signoff/dpp.toml`) and then the project's
checks on the final files. `make power-duty` counts the SRAM and enable duties on the workload, `make
power-runs` gives the final layout's power under several bench runs, and `make equiv-release` compares the
RTL with release 1.1's. The sign-off command `signoff` and SymbiYosys (`sby`) must be installed; the
synthesis, layout, simulation and equivalence tools are listed in `tools/README.rst`.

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
