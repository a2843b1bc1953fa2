# Poyang-VAF

Poyang-VAF is the vertex attribute fetch unit of a GPU geometry front end. It
takes vertex indices, walks a 16-entry attribute descriptor table, fetches the
128-byte lines that hold each attribute from the L2 crossbar, keeps them in an
8 KB line buffer of eight 128x64 register files, and delivers every attribute
in index order as FP32 vectors on the shader input port. The block is flat,
built in the ASAP7 kit at 943 ps (1.06 GHz) with two unpack lanes
(`LANES` = 2), on an L-shaped outline whose notch holds the index-fetch block.

![Floorplan of release 1.2's layout, run nan-eco-3 on final-6, with the spare cells and the ones that the ECO used](runs/layout.png)

**Release 1.2.** Release 1.2 is commit 8a8363d. Its function is the base's
RTL with the patch in `eco/`: FLOAT16 widening quiets a signaling NaN, with
its payload kept (`doc/interface.rst`). The base layout final-6 is release
1.1's flow with 275 spare cells in 17 groups (`runs/spares.rst`), and the
route stage now repairs hold on the global routes before setup. The change is
a metal-only ECO on those spares (`make nan-eco`, layout nan-eco-3): 142 gates
on spares, no cell added, removed, moved or resized, and the masks of M8, M9,
V7 and V8 unchanged (`runs/nan_eco.rst`). `make signoff
SIGNOFF_ARGS=--record` from a clean clone of 0191fc0 gave SIGNOFF PASS for
the base (signoff-17) and for the ECO (signoff-18, with `frozen` passed),
both with the lock compared, and passed the own checks on both layouts and
the ECO's equivalence with the patched RTL. There `make check-views` failed
on the unused spares' open outputs. 8a8363d mends the views' parasitics
check, and differs from 0191fc0 in nothing else that a build or the sign-off
reads, and `make views` at 8a8363d on the same build wrote the hand-off views
from the ECO's layout and passed `make check-views` (views-5). The figures
below come from those runs (`runs/release.rst`). CI (`.ci/run`) passed from
a clean clone of 8a8363d in 17.6 minutes. Later commits add records,
documents and the make rule that copies the ECO's spare map into `runs/`. Known weaknesses that
no check fails are listed under [Notes](#notes).

**Release 1.1** is commit 4a177c6 (layout final-5), and **release 1.0** is
commit 3a863a4 (layout final-4). `make final` at either commit rebuilds its
layout.

| Target (specification, or the project's goal) | Release 1.2 ECO (nan-eco-3) | Release 1.2 base (final-6) | Release 1.1 (final-5) | Run |
|---|---|---|---|---|
| Sign-off with the lock | SIGNOFF PASS, `frozen` passed | SIGNOFF PASS | SIGNOFF PASS | signoff-18, signoff-17, signoff-14 |
| FLOAT16 signaling NaN | quieted, payload kept | kept signaling | kept signaling | bench `test=formats` of each configuration |
| Spare cells, within the area goal | the same 275, 142 used | 275 and 34 ties in 17 groups, 29.5 um² | none | `make check-spares`, `runs/nan_eco_spares.tsv` |
| Cells added, removed, moved, resized by the ECO | 0, 0, 0, 0 (300 nets routed again, at most 325) | | | signoff-18, frozen and goals |
| Cell area at most 8,780 um², goal `cell_area_um2` | 8,681.8 um² | 8,681.8 um² | 8,674.2 um² | goals |
| Peak-workload power at most 28.5 mW, goal `power_mw` | 28.05 mW at TT | 28.03 mW at TT | 28.12 mW | goals and power |
| Hold buffers on the final layout at most 2,500 | 1,233, the base's | 1,233 | 1,126 | `make hold-census` in the own checks |
| Setup at SS, 0.63 V, 100 C, 5% OCV, every mode | +38.7 ps in func and mbist, +697 ps in scan_shift | +38.7 ps in func and mbist, +697 ps in scan_shift | +38.1 ps | slack |
| Hold at SS and FF, every mode | +22.4 ps at SS, +4.3 ps at FF | +22.1 ps at SS, +4.1 ps at FF | +23.1, +4.7 ps | slack |
| Port registers near the mean clock arrival (limit 47.2 ps on `clk`) | within 18.0 ps on `clk`, 0.5 ps on `hclk` | within 18.2 ps on `clk`, 0.5 ps on `hclk` | 20.4 ps | clocks |
| SLVT at most 35% of cells | 3.55% of 54,167 final cells | 3.55% of 54,167 final cells | 6.79% | `make check-slvt` |
| Static drop at most 2.4% per rail at peak power | 0.56% on VDD, 0.55% on VSS | 0.56% on VDD, 0.55% on VSS | 0.57%, 0.55% | ir and power |
| Two attributes per cycle (goal `bench_attributes_per_cycle`) | 2.000 | 2.000 | 2.000 | goals, bench `test=workload` |
| Resident-line latency at most 15 cycles (goal `bench_max_resident_latency_cycles`) | 14 | 14 | 14 | goals, bench `test=latency` |
| Outline fixed at RTL freeze, bounding box at most 30,328.3 um² (goal `die_area_um2`) | 30,328 um² | 30,328 um² | the same | goals |
| Port budgets: fill 520 ps, index 330 ps, request 380 ps, shader 470 ps, AHB 1.1 ns on `hclk` | set from the mean clock arrival in every mode | the same | the same | sdc |
| MBIST passes in simulation of the final netlist | passes, and flags a stuck bit in all nine macros | the same | the same | gatesim |
| Balanced scan chains | 16 chains of 709 or 710 flip-flops, each shifted in simulation | the same | the same | `make check-scan-shift` |
| Coverage of lines and branches at least 90%, mutants | 100% and 100% of the patched RTL, mutants 29 of 30 and 19 of 20 | 100% and 100%, mutants 29 of 30 and 19 of 20 | the same | coverage, mutants |

## Hand-off

`make final` builds the base layout, `make nan-eco` changes it by the ECO,
and `make views` writes release 1.2's views from the ECO's layout into
`build/`, then checks them (`make check-views`). `doc/integration.rst` lists
each view with what it is built from and its known limits.

| View | File |
|---|---|
| GDS | `build/nan_eco/vaf.gds` (the base's is `build/gds/vaf.gds`) |
| LEF abstract of the L, and the technology LEF with its `OVERLAP` layer | `build/views/vaf.lef`, `build/views/tech_overlap.lef` |
| Liberty, functional mode at SS, TT and FF | `build/views/vaf_SS.lib`, `vaf_TT.lib`, `vaf_FF.lib` |
| Liberty, scan shift at SS and FF | `build/views/vaf_scan_shift_SS.lib`, `vaf_scan_shift_FF.lib` |
| Netlist and parasitics | `build/views/vaf.v`, `build/views/vaf.spef` |
| Constraints of each mode | `build/views/sdc/func.sdc`, `mbist.sdc`, `scan_shift.sdc` |
| Drop map against the bump plan | `runs/ir_VDD.png`, `runs/ir_VSS.png`, `runs/ir_worst.csv` |

## Building

You need the installed synthesis, place-and-route, simulation and equivalence
tools described in `tools/README.rst`, OpenROAD with OpenSTA, KLayout, Verilator,
SymbiYosys with Yices and the Yosys and ABC that it runs, Python 3.11, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the machine's `signoff`
command, which judges the design. Results go to `build/`,
which is not committed, and each stage reruns only when the content of its
inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model tests, the formal proofs, the bench with coverage and mutants through the sign-off for the base and for the patched copy side by side, the flow through placement, the placed-design checks in every mode, equivalence of the placed netlist, the early sign-off and the floorplan and spare check |
| `make synth`, `make floorplan`, `make place` | synthesis, floorplan with the grid and scan swap, placement with scan stitching |
| `make final` | clock trees, routing, the timing ECO, GDS and the layout picture of the base |
| `make patched`, `make patched-synth` | the copy of the sources with the patch in `eco/` applied, under `build/patched`, and its synthesis |
| `make nan-eco` | the metal-only ECO of release 1.2 on the base's spare cells, with its DEF, netlist, GDS and spare map under `build/nan_eco` |
| `make eco-cone` | the change's cone: the base's netlist against the patched synthesis in the sign-off's equivalence check, which must differ at the eight payload registers of mantissa bit 22 alone |
| `make equivalence-eco` | equivalence of the ECO's routed netlist with the patched RTL |
| `make check-spares` | the spares of a final layout counted by group and kind and held near their units |
| `make views` | the hand-off views, then `make check-views`, which holds the abstract and GDS to the L, matches the models' pins to the abstract, requires their arcs in the order FF < TT < SS, and times each mode's SDC in the layout timer and in OpenSTA |
| `make clock-figures`, `make hold-census` | clock insertion at the registers by corner, and the hold buffers by stage, kind and endpoint, held to release 1.1's 2,500 |
| `make hold-correlation` | each stage's hold figures on the final layout against a sign-off run's, and the margins they give |
| `make hold-path` | one endpoint's hold path on the final layout under global routes and extracted wires, clock paths expanded (`HOLD_PATH_ENDPOINT`, `HOLD_PATH_CORNER`) |
| `make check-formal` | the open-vertex, request-row and stride-edge proofs, each with a case that must fail |
| `make own-checks` | scan shift, four-state simulation of the RTL and the final netlist, reset release timing, drop map, SLVT share, the hold census and the spare count (`LAYOUT_DIR`, `CHECKS_DIR` and `FOUR_STATE_RTL` point them at another layout) |
| `make signoff` | the whole sign-off of the base (`signoff/vaf.toml`) and its own checks, the cone, the whole sign-off of the ECO (`signoff/vaf_eco.toml`) and the own checks on its layout, netlist and patched RTL, and the ECO's equivalence (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv` for both) |
| `make model` | the Murphi models (outside CI) |

## Documents

- `doc/specification.rst`: the design, pipeline, floorplan, clocking and power grid
- `doc/interface.rst`: ports, registers and the outcome of every collision
- `doc/integration.rst`: rules for the integrator
- `doc/design_review.rst`: the review's findings and the tests that cover them
- `doc/model_checking.rst`: the Murphi models and their results
- `runs/`: the run table and a record of each run that decided something

## RTL freeze

The RTL is frozen at commit 0883b5d with `LANES` = 2. The outline is fixed at
a 174.15 um bounding box with a 100.44 um notch and 73.71 um arms (an L of
20,240 um²). From here an RTL change needs a reason from a report, a review
finding or a failing test.

## Notes

Nothing is pending in either sign-off. These limits of the evidence remain:

- **ECO masks.** The ECO keeps every cell and the masks of M8, M9, V7 and V8,
  which carry only the power grid. The change's sources, the rotator's
  output registers, are routed up to M7, and the router took the new nets and
  branches up to M7 in each of four trials, so the masks of M1 to M7 and V1 to
  V6 change (about 300 nets). Routing the changed nets alone in a session
  with every other net held, and splicing them back, was not tried.
- **ECO cone.** The equivalence tool of `tools/` ends undecided on the base's
  netlist against the patched RTL and can't name the changed registers, so
  `make eco-cone` takes the sign-off's equivalence check for the cone, whose
  list of unproved points must hold the eight registers alone. The tool
  proves the ECO's routed netlist equal to the patched RTL.
- **Spares.** The 275 spares were placed by the plan and none of the general
  groups or spare flip-flops has been used. The spare flip-flops stay X in
  simulation behind their tied clocks. Timing of a path through a spare
  beyond this ECO's was not looked at.
- **Mutants.** Two of 50 drawn mutants survive the sign-off's draw, on the
  base and on the patched RTL alike. Neither
  changes a port while `scan_en` and `scan_mode` are low. The first clocks
  descriptor 0's stride staging register on the falling edge. `make
  check-stride-edge` builds that copy of the register file and proves every
  output equal to the original's at every step, from a common all-zero start
  with the clock gates' test enable low. The second takes INVALIDATE without
  the sequencer's open-vertex flag. `make check-open-vertex` proves that the
  sequence stage stays full while the flag is set, and that the invalidation
  is taken alike with or without the term, by induction on the sequencer from
  reset. The sign-off still counts both as survivors.
- **Crossing.** The raw `hresetn` drives four flip-flops of the AHB slave, so
  that an address phase in the first cycle after the fabric reset is kept. The
  sign-off lists this crossing with its reason and doesn't verify it. `make
  check-reset-release` times the release at those flip-flops as an AHB input
  (0 to 1.1 ns after the mean `hclk` arrival): the least margin is +10.3 ps of
  hold at FF on final-6 and on nan-eco-3. The hand-off Liberty carries setup and hold arcs for
  `hresetn` against `hclk`, written with that window, so the top can check the
  release.
- **Request queue rows.** Synthesis warns that the request queue's row reads
  could pass the last of its seven rows. `make check-request-rows` proves by
  induction that the row pointers stay on rows 0 to 6, assuming that no more
  requests arrive than the queue's room allows. That assumption is checked by
  an assertion in bench runs only.
- **Own checks.** The scan shift simulation and the four-state run of the
  final netlist are without delays. The netlist run leaves `scan_out`
  unchecked, since there it is the last flip-flop of each chain, which has no
  reset.
- **Estimates.** The register files have typical-only Liberty views, so
  timing, power and drop at their pins are estimates, derated 10%.
- **Hand-off views.** The written SDC gives the project's figures in the
  layout timer, to 0.05 ps at FF, now that it is written with SS and FF
  loaded together. Plain OpenSTA reads it with the netlist and SPEF and gives
  0.3 ps more setup slack at SS on nan-eco-3 (0.9 ps on final-5, 6.7 ps on
  final-4, from its delay calculation on one `OA332x1` arc). The abstract's pins carry no antenna
  figures, the `mbist` mode has no timing model, and the models leave out
  clock uncertainty and the exceptions that name `-through` or `-to` points.
  No top-level run has read the views.
- **Flow figures on port paths.** The ECO stage reads its constraints before
  the routed database has wires, so its port budgets count from a register
  chosen without them; on release 1.0 its final setup figure was 8.8 ps above
  what the same timer gives with the register chosen with the wires. The
  route stage now reads its constraints again on its global routes. The
  sign-off chooses with the wires and is the judge.
- **Hold repair.** Release 1.2's base holds 1,233 hold buffers (release 1.1:
  1,126), most of them on the fill stage's D pins behind `fill_data`. On the
  first base with spares the route stage's setup repair mended 514 of these
  endpoints itself with 1,634 buffers, which put the power over its goal
  (28.619 mW, signoff-16), so the route stage now repairs hold first
  (`runs/spares.rst`). In release 1.1 about 800 of the buffers sat on these
  pins, and at the sign-off those pins kept 11 to 53 ps of hold at FF (median
  29 ps) where the route stage repaired to 7 ps, so the route stage sees these
  port paths well below the sign-off. The route stage's estimate was not
  changed in release 1.2.
  The cause (run hold-path-1): the global routes overestimate the clock
  wires' delay, more on the fill stage's deep gated branch than at the port
  budgets' reference register, so these paths read about 8 ps worse there
  than on extracted wires, and the sign-off's own reference register adds
  about 6 ps more. A closer clock-wire estimate at the route stage was not
  tried. Chains are reordered within themselves only, and
  1,577 links still join two leaves. The margins rest on two layouts
  (release 1.0's and hold-E's); final-5, measured after the release
  (correlation-3), lies within them, and on final-6 (correlation-4) the
  extracted wires' optimism near the worst reached 4.6 ps at FF, 0.6 ps over
  the ECO stage's 4 ps margin, at an endpoint with 14.5 ps to spare. The
  margin was not changed. One endpoint of hold-E fell 16 ps from
  its global-route figure once routed; the ECO's 4 ps repair mends such
  endpoints. `runs/hold_recovery.rst` lists what was not done.
- **Dont-use list.** Each bar carries its reason in `flow/dont_use.tcl`. Two
  rest on a single run rather than on the cells: the x1p5 sizes (freed in
  hold-D, whose clock tree came out 300 buffers larger), and the 36 weak
  sizes without an x1 twin, which stay barred as synthesis bars them. Runs
  whose placement differed from release 1.0's built trees of 1,116 to 1,130
  buffers against 816, and the cause was not found. Release 1.2's base, whose
  spares moved cells by up to 1 um, built 790.
- **Run time.** A whole sign-off run takes 40 minutes to an hour (41 minutes
  in signoff-11, 50 in signoff-14, 57 in signoff-17), most of it in the port
  audit of the `clocks` check, and `make signoff` runs two.
- **`LANES` = 3** is not built. Elaboration stops for any value above 2.
