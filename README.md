# jonava-dpp

`dpp` is one inline-rotation display pipe, hardened flat on ASAP7 as a hard macro. It takes a source layer
as 8x8 tiles, turns it by 90 or 270 degrees in a two-bank rotation buffer, scales it with a 4-tap vertical
and a 6-tap horizontal polyphase filter, and blends it with a plane alpha over the base stream from the
upstream mixer. One RTL serves two parts. `dpp`, with `BAND_MAX` 720, has nine SRAM macros and about
50,000 standard cells and serves the halves of a 1440 x 3200 panel. `dpp1088` holds the same pipe with
`BAND_MAX` 1088 and sixteen SRAM macros for the 1,088-pixel halves of a 2176 x 1812 inner panel.

**Release 2.2 (commit `16e0568`) is the signed-off 1.3824 GHz phone part** for 144 Hz panels (0.723 ns),
and **release 1.2 (commit `2f00342`) the signed-off 1.152 GHz phone part** for 120 Hz panels. **Release 3.0,
`dpp1088` at 1.152 GHz, is signed off and not yet released.** Its figures below come from `make signoff
DESIGN=dpp1088 SIGNOFF_ARGS=--record` on a clean clone of `d23c1bd`, which gave SIGNOFF PASS `dpp1088` (29
checks, without the release bars), and every project check passed. Its outline goal is not yet among its
locked limits. Release 2.2's figures come from its release run on a clean clone of `16e0568`, and the main
line's checks against release 2.2 from the runs named in their rows.

<img src="doc/images/dpp1088_floorplan.png" width="240" alt="Floorplan of dpp1088: the two bank columns of four 256x256 SRAMs, the bank tails beside them, the line-buffer column of heads and tails, and the standard cells coloured by unit"> <img src="doc/images/dpp1088_routed.png" width="240" alt="Routed layout of dpp1088"> <img src="doc/images/dpp_floorplan.png" width="200" alt="Floorplan of release 2.1, the base of release 2.2">

Left, the floorplan of dpp1088's final layout, 219.8 x 350.5 um, turned on its side: tile input orange,
configuration purple, transposer red, rotation buffer yellow, sequencer brown, vertical filter blue,
horizontal filter green, layer FIFO teal, blend and output pink, SRAMs grey. Middle, its routed layout.
Right, release 2.1's floorplan (191.5 x 305.1 um), which release 2.2 keeps. `make picture` draws them from
the final layouts (`DESIGN=dpp1088` or `DESIGN=dpp`).

## Release 3.0: dpp1088

`dpp1088` has `dpp`'s ports in the same order and one instance `u_dpp` of `dpp` with `BAND_MAX` 1088. Each
bank has four `fakeram7_256x256` and a `fakeram7_64x256` tail for words 1,024 to 1,087, and each line
buffer a `fakeram_256x128` head with a line store beside it that holds a `fakeram7_128x64` tail on its own
access schedule (`doc/spec.rst`, section dpp1088). `make` builds it and `make signoff` runs its sign-off. The
records are `runs/release-3.0-first-pass.rst` (first full pass, RTL freeze and outline),
`runs/release-3.0-reset.rst` (the reset on clock edges and the clock-tree balancing) and
`runs/release-3.0-clock-trim.rst` (the clock trim after routing) and `runs/release-3.0-pacing.rst` (the
pacing of the base stream while the output holds pixels, the new layout and the run behind this table). `rst_n`
reaches only the synchronizer, and `tile_ready`, `base_ready`, `status_valid` and `out_valid` fall on the
third edge at which the synchronizer sees it low (`doc/interface.rst`, Reset).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, `func` | 0.868 ns, 26 ps uncertainty, 5% OCV; at least +15 ps | +37.2 ps, TNS 0 (TT +181.5, FF +234.0) | sign-off `slack` |
| Hold, `func` and `shift` | 8 ps uncertainty; at least 6 ps at FF | +8.1 ps at FF, +19.4 ps at SS, both modes | sign-off `slack` |
| Scan shift | 200 MHz, 8 chains within one flop | setup +2,548.7 ps at SS; 8 chains of 2,227 to 2,228 flops, every flop on a chain, 0 mismatches | sign-off `slack`, `make scan-sim` |
| Port budgets | tile 350, status 305, base 435, output 390 ps | in `constraints/dpp1088.sdc`; port registers within 29.7 ps of their mean clock arrival (limit 43.4) | sign-off `sdc`, `clocks` |
| Clock skew | within 80 ps | 73.0 ps at SS, 52.9 ps at FF over flops and the 16 SRAM clock pins (71.6 ps in the sign-off figure) | sign-off `clocks`, `make skew` |
| Outline | 56% utilization, 1.6:1 to 1.7:1 | core 217.674 x 348.30 um at 1.6:1, 55.99%; die 219.834 x 350.46 um (77,043 um2), the outline goal at RTL freeze | `make layout-report`, sign-off `placement` |
| Edges, layers | tile and status west, base and output east; signals M1 to M7 | 294 pins west, 68 east, 20 south; as specified | `make layout-report`, sign-off `routing` |
| Static IR drop (estimate) | 2% per rail, macros at 3.5, 3.0, 2.0 and 1.0 mW | 1.17% (8.2 mV) | sign-off `ir` |
| SLVT share | at most 28% of cells | 7.1% (4,570 of 64,660) | `make layout-report` |
| Power on the workload (estimate) | at most 80 mW | 74.34 mW: macros 50.07, flops 10.81, logic 7.16, clock 6.30 | sign-off `power`, `goals` |
| Sustained source rate at 2:1, 1,088-pixel bands | at least 1.0 pixel per clock | 1.8510 | bench `test=workload`, sign-off `goals` |
| Base latency | 5 cycles, at most 6, without back-pressure | 5 cycles at worst over 8,704 pixels with an output that holds nothing; 6 at the panel's pace, where a pixel can wait while the output holds the one ahead | bench `test=panel`, parts `full_rate` and the first |
| Panel pace | no missed slot at one output pixel in four clocks | 0 missed in parts `backlog` (a held 2:1 frame, then 1:1 with the source's backlog) and `ahead` (a source that always has its next pixel; 1:1, 2:1 down, 2:1 on both axes, a stop of 100 clocks) | bench `test=panel` |
| Pipe-enable and coefficient-broadcast endpoints | worst slack at both corners | pipe enable setup +170.6 / +475.1 ps, hold +117.3 / +52.2 ps (SS / FF); coefficients setup +56.9 / +416.4, hold +38.2 / +14.5 | `make flat-timing` |
| Clock gate, SRAM gate and SRAM input endpoints | worst slack at both corners | gates setup +87.2 ps at SS, hold +57.9 at FF; SRAM gates +360.4, +69.9; SRAM inputs with the tails +98.5, +8.2 | `make flat-timing` |
| Cells | about 52,000 after synthesis, 60,000 placed (estimates) | 53,533 after synthesis (sign-off count), 64,660 final, 17,760 registers | synthesis, sign-off `size` |
| Function | the twelve runs on dpp1088, every output pixel and status word checked | 12 of 12 runs; tail widths, clamps of 1,096 and 2,047, both rotations and upscale at 1,088, stalls in tail words, reset in a tail region | sign-off `bench`, `gatesim` |
| Coverage, mutants, faults | 90%; 85% and 70%; each fault caught | 99.84% lines, 99.81% branches; 30 of 30 and 19 of 20; 4 of 4 tail faults | sign-off `coverage`, `mutants`, `faults` |
| Bench run time | all twelve runs under 40 s | 27.3 s in the simulator | sign-off `bench` |
| Equivalence | proved | final netlist equal to the synthesized netlist and to the RTL | sign-off `equiv`, `rtl` |
| DRC, LVS | clean | 0 DRC and router violations; LVS clean; global route 46 gcell edges one track over after the tree | sign-off `drc`, `lvs`, `routing` |

Figures that pass through the SRAM macros (their timing, power and the IR drop) rest on typical-only views
and are estimates.

## The main line's dpp and release 2.2

The main line carries release 2.2's function in its own RTL, bench and model. `dpp` at `BAND_MAX` 720 is
release 2.2's RTL but for two changes. The main line asserts the reset on clock edges (`4589c65`): its
handshake outputs fall on `E3` instead of as `rst_n` falls, and it leaves reset on `R3` instead of the
second edge. It also paces the base stream in every frame while the output holds pixels (`23422c4`),
where release 2.2 paces only a frame whose start it held, so that a base stream ahead of an output at the
panel's pace no longer makes a frame miss panel slots (`doc/spec.rst`, Layer and blend). `make equiv-release` proves the main
line's synthesized `dpp` equal to release 2.2's RTL (release 2.1's RTL at `16e0568` with that commit's
`eco/rtl.patch`) with both changes made in release 2.2's copy
(`tests/cases/equiv_release/reset_on_clock_edges.patch`, `tests/cases/release_pacing/release_2.2.patch`);
it fails without the reset patch, without the pacing patch (not equivalent at `23422c4`), and
with `out_eol` inverted in release 2.2's copy. `make compare-release` runs the bench's twelve runs on both,
release 2.2's with `+async_reset` so that the bench expects its reset and with the pacing patch, and
compares every output pixel and status word, `STATUS[4]` included, a run that resets in mid-traffic as far
as both got: 12 of 12 equal at `23422c4`, and 0 of 12 with `out_eol` inverted in the main line's copy. Release 2.2 and earlier stay as built, and the integration
notes say what a chip using them must do about their reset (assert `rst_n` in step with `clk`, or hold the
units beside the pipe in reset with it). `make release-2.2` rebuilds
release 2.2's layout from its commit in `build/r22`; its final DEF is byte for byte the record's (md5
`6e0988e0`). The sign-off configuration at that commit now fails its `lock` check, because the lock also
holds dpp1088's limits, which that commit lacks, so the rebuild is judged by its DEF and GDS. The files that
only release 2.2's build used (`eco/`, the base digest `views/dpp_base.digest` and the metal-change
picture's script) are in commit `16e0568`. `dpp` is not laid out again in this release. Release 2.1's netlist placed from the main
line's scripts gives release 2.1's placement line for line, and the main line's `dpp` places with its
floorplan and scan check passing and -35.5 ps at SS on placement parasitics (`runs/release-3.0-first-pass.rst`).

## Release 2.2

Release 2.2 is release 2.1 (commit `a6c60cc`) with one more status flag, `STATUS[4]` (`unseen`), drawn in
release 2.1's metal and via layers alone on its spare cells. Its abstract is byte for byte release 2.1's and
release 2.0's, so a chip takes it in their place with new timing models, netlist and GDS.
`make signoff SIGNOFF_ARGS=--release` on a clean clone of `16e0568`, with the locked limits of that time
beside it, gave **SIGNOFF PASS dpp-2.2** with the release bars (32 checks, nothing pending, the record
compared equal in 16 items). The metal change crosses the bank and line-buffer columns on M2 and M4,
through the 0.48 um gap between the second and third macro of each column (`runs/release-2.2.rst`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function | `unseen` set when a layer frame with `layer_enable` 1 ends with no pixel shown, write 1 to clear, a set wins | bench 12 of 12 runs with every `STATUS` read checked against the model with bit 4 | sign-off `bench` |
| Faults of the new logic | each caught by the bench | 4 of 4 | sign-off `faults` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.83% and 99.03%; 30 of 30 and 20 of 20 | sign-off `coverage`, `mutants` |
| Metal-only change | base layers, ports, pins, pin order and outline of release 2.1 | `frozen` 5 of 5; 36 nets, 18 spares, masks M1 to M5 and V1 to V4 | sign-off `frozen` |
| Equivalence | proved, nothing undecided | changed netlist equal to the patched RTL, 17,328 registers | sign-off `equiv`, `rtl` |
| Setup at SS, `func` | 0.723 ns; at least +15 ps | +19.7 ps, TNS 0 (TT +131.9, FF +180.6) | sign-off `slack` |
| Hold, `func` and `shift` | at least 6 ps at FF | +7.7 ps at FF, +14.8 ps at SS | sign-off `slack` |
| Clock skew | within 80 ps | 68.5 ps at SS, 46.1 ps at FF | `make skew` |
| Outline | release 2.1's | die 191.48 x 305.10 um (58,421.8 um2) | sign-off `goals`, `frozen` |
| Power on the workload (estimate) | at most 70 mW | 66.32 mW | sign-off `power` |
| Static IR drop (estimate) | 2% per rail | 0.98% (6.88 mV) | sign-off `ir` |
| DRC, LVS | clean | 0 DRC and router violations; LVS clean | sign-off `drc`, `lvs` |
| Sustained source rate at 2:1 | at least 1.0 pixel per clock | 1.8803 | sign-off `goals` |

## Release 2.1, the base of release 2.2

Release 2.1 (commit `a6c60cc`) keeps release 2.0's RTL, function, ports, pins, pin order and outline, and
adds 67 spare islands of 15 RVT cells (1,005 cells, 108.4 um2) for metal-only changes, placed after global
placement from each unit's register region and kept in place by a check after every stage. It was signed
off with the release bars (SIGNOFF PASS `dpp-2.1`, 31 checks, record compared equal) on a clean clone of
`a6c60cc`: setup +19.6 ps and hold +7.8 ps at 0.723 ns, 66.31 mW on the workload, 62,734 cells placed. Its
README at that commit has its full table, and `runs/release-2.1.rst` its record. `make metal-eco` is the
metal-only stage that drew release 2.2 on it, and `make base-digest` writes the digest of a final layout's
base that such a change checks before any edit.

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

On the main line, `make release-1.2` rebuilds release 1.2's final layout from its commit in `build/r12`,
and `make compare-release COMPARE_WITH=1.2` takes release 1.2's RTL from its commit.

## Closed and open

Closed in release 3.0 so far: the main line carries release 2.2's function, proved equal to release 2.2's
RTL and compared run by run; release 2.2 is rebuilt from its commit to the record's final DEF; the
specification of dpp1088 with its review (DR-57 to DR-72 in `doc/design_review.rst`); its RTL, model,
bench and faults; one flow for both designs from a column description of each; dpp1088's first
placement with the detailed-route trial of the tail faces and the aspect chosen (1.6:1); the first full
pass with every timing, power and physical bar met; the RTL freeze at `715d581` with the outline goal of
77,043 um2; the reset asserted on clock edges in both designs (`4589c65`, DR-73 to DR-78), with the
bench's check that no handshake output changes between a fall of `rst_n` and the next edge; and the clock
trim after routing (`d2a5226`), with which dpp1088 passed the sign-off command and every project check;
and the pacing of the base stream while the output holds pixels in both designs (`23422c4`, DR-79 to
DR-81), after which dpp1088 was laid out again from synthesis with the same scripts and signed off.

Open:

- dpp1088 is not released. Its outline goal (a die of at most 77,043 um2) is not yet among its locked
  limits, and its release run with the release bars is still to be made.
- Global route of dpp1088 leaves 46 gcell edges one track over after the tree, at the bank pin faces
  beside the tails. Detailed routing clears them with 0 violations.
- The 30 um aim for the distance from a cell to the nearest spare island is missed by 3,021 of dpp1088's
  cells (at most 67.9 um), in the gaps between the tails and the banks and beyond the line column.
- Base lines much shorter than their window row's layer line cost panel slots, because the rest of the
  layer line is dropped at one pixel a clock (DR-82, 462 slots with lines of 5 and 1 pixels under a 720-pixel
  1:1 layer). It is documented in the interface and not mended, and the bench has no case of it.
- Pacing limits what the output gets right after an irregular take: at the panel's pace the slot after a
  pair of takes in a row can find the output empty (1 in part `ahead`), and an output that stops and then
  takes one pixel in two missed one slot in a probe. Neither is the panel's pattern. While the output is
  stopped in a paced frame the block takes five base pixels, where release 2.2 took eight.
- The bench's limit on the frame start after a hidden frame is still `W + 64` from the first band's last
  beat, below the interface's `W + 80` from the later of that beat and the offer, and the frame-start
  figures of the interface for `W` other than 8 and with output back-pressure were not measured.
- Mutant 101 of dpp1088's draw survives: the rotation buffer's bank select in its read enable stuck at 1
  adds reads of the filling bank, whose data no output uses and whose address and write enable the writes
  take first, so no test can see it at the ports. The bars are met (19 of 20 in control logic).
- `make prove-enables` proves the SRAM clock enables of dpp's units only; dpp1088's tails are checked by
  the wrappers' assertions in every bench run.
- The release 2.1 and 2.2 items stay open: the 30 um island aim of release 2.1 is missed by 31 cells, the
  repair after its tree is broad, its global route leaves 4 gcell edges over, mutant 108's proof holds
  `scan_en` low (`runs/mutant-108.rst`), and no chip-level run has used the views.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the model's tests; the bench,
coverage, mutants and faults of both designs through the sign-off command; the equivalence of `dpp` with
release 2.2 (`make equiv-release`); `make gated-reset`, `make prove-enables` and `make prove-mutant108` on
`dpp`; and for dpp1088 synthesis through global placement with the floorplan and scan checks, the spare
check and report with their failing cases, the equivalence of the placed netlist with the RTL, and the early
sign-off run on the placed layout.

`make` builds dpp1088 to its final GDS, `make handoff` its views, and `make signoff` runs the sign-off
command on `signoff/dpp1088.toml` and then our own checks (`gated-reset`, `xcheck`, `scan-sim`,
`layout-report`, `spare-report`, `skew`, `flat-timing`, `handoff-check`). `DESIGN=dpp` does the same for the
phone part with `signoff/dpp.toml`. `make route-trial` routes the first placement in detail and counts the
router's violations by place. `make release-2.2`, `make release-2.0` and `make release-1.2` rebuild those
releases' layouts from their commits. `make compare-release` compares the main line's `dpp` with release
2.2 (`COMPARE_WITH=1.2` for release 1.2) on every bench run, and `make equiv-release` proves it equal.
Other targets: `make spare-report` and `make spare-picture` report and draw the spare islands, `make
path-classes` groups the failing setup paths of a placement, `make worst-paths` the worst setup endpoints of
the final layout by class, `make hold-buffers` counts the hold buffers of each repair, `make power-duty`
counts the SRAM and enable duties on the workload, and `make power-runs` gives the final layout's power
under several bench runs. The sign-off command `signoff` and SymbiYosys (`sby`) must be installed; the
synthesis, layout, simulation and equivalence tools are listed in `tools/README.rst`.

| Folder | Contents |
|---|---|
| `doc/` | Specification (`spec.rst`), interface (`interface.rst`), integration notes, design review |
| `rtl/` | SystemVerilog of the pipe and of both tops, one module per file |
| `sim/` | Simulation models of the four SRAM macros |
| `model/` | Bit-exact reference model in Python and its tests |
| `tb/` | Self-checking top-level testbench (`DPP1088` chooses dpp1088) |
| `designs/` | dpp1088's design description (dpp's is `design.json`) |
| `tests/` | Test inputs, faults, the project's own reset, scan and formal checks, and the duty counter |
| `constraints/` | Timing constraints of both modes, one file for each design |
| `flow/` | Column descriptions and settings of each design; floorplan, pins, macros, power grid, scan, spare islands, placement, clock tree, routing, ECO and metal-only ECO scripts |
| `scripts/` | The project's own checks and pictures |
| `signoff/` | Sign-off configurations, locked limits and the list of open items |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `views/` | dpp's abstract and timing models, copied from the hand-off build by `make views` |
| `runs/` | Table and records of the runs |
