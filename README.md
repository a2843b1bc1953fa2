# Poyang-VAF

Poyang-VAF is the vertex attribute fetch unit of a GPU geometry front end. It
takes vertex indices, walks a 16-entry attribute descriptor table, fetches the
128-byte lines that hold each attribute from the L2 crossbar, keeps them in an
8 KB line buffer of eight 128x64 register files, and delivers every attribute
in index order as FP32 vectors on the shader input port. The block is flat,
built in the ASAP7 kit at 943 ps (1.06 GHz) with two unpack lanes
(`LANES` = 2), on an L-shaped outline whose notch holds the index-fetch block.

![Floorplan of the final layout, run final-5](runs/layout.png)

**Release 1.1.** Release 1.1 is commit 4a177c6, signed off on the layout of
run final-5, which `make final` builds from it. It keeps release 1.0's design,
outline, floorplan, pins, power grid, RTL and testbench, and repairs hold once,
on the global routes and in the ECO, to margins measured against the
sign-off, with the kit's hold buffers and with scan chains restitched along the
clock tree's leaves (`runs/hold_recovery.rst`). Run signoff-14, `make signoff
SIGNOFF_ARGS=--record` and `make views` from a clean clone of 4a177c6, gave
SIGNOFF PASS with the lock (limits and bench) compared, passed every own
check, the hold census among them, and `make check-views`, and recorded
`runs/signoff.csv` (`runs/release.rst`). The release run signoff-15
(`--release`, on signoff-14's build) passed too, with release bars and the
record compared. Later commits add only records, documents and the
`make hold-path` report. The figures below come from signoff-14 unless the
last column names another run. Known weaknesses that no check fails are
listed under [Notes](#notes).

**Release 1.0** is commit 3a863a4 (layout final-4), and `make final` at that
commit rebuilds it.

| Target (specification, or release 1.1's own goal) | Measured | Release 1.0 | Run |
|---|---|---|---|
| Hold buffers on the final layout at most 2,500 (release 1.1) | 1,126 | 5,977 | `make hold-census` in the own checks after signoff-14 (census-6) |
| Cell area at most 8,780 um², goal `cell_area_um2` (release 1.1) | 8,674.2 um² (goals: `8674.2 (at most 8780)`) | 9,054.9 um² | signoff-14, goals |
| Peak-workload power at most 28.5 mW, goal `power_mw` (release 1.1) | 28.12 mW at TT (goals: `28.117 (at most 28.5)`) | 28.94 mW | signoff-14, goals and power |
| Setup at SS, 0.63 V, 100 C, 5% OCV, every mode | +38.1 ps in func and mbist, +697 ps in scan_shift, TNS 0 | +38.0 ps | signoff-14, slack |
| Hold at SS and FF, every mode | +23.1 ps at SS, +4.7 ps at FF | +38.3, +12.5 ps | signoff-14, slack |
| Port registers near the mean clock arrival | within 20.4 ps on `clk` (limit 47.2 ps), 0.5 ps on `hclk` | 20.2 ps | signoff-14, clocks |
| SLVT at most 35% of cells | 6.79% of 53,638 final cells | 6.95% | `make check-slvt` after signoff-14 |
| Port budgets: fill 520 ps, index 330 ps, request 380 ps, shader 470 ps, AHB 1.1 ns on `hclk` | set from the mean clock arrival in every mode | the same | signoff-14, sdc |
| Static drop at most 3% per rail at 1.25 times peak power (2.4% at peak) | 0.57% on VDD, 0.55% on VSS at peak-workload power (28.1 mW at TT) | 0.58%, 0.56% | signoff-14, ir and power |
| Two attributes per cycle without bank conflicts (goal `bench_attributes_per_cycle`) | 2.000 | 2.000 | signoff-14, goals and bench `test=workload` |
| Resident-line latency at most 15 cycles (goal `bench_max_resident_latency_cycles`) | 14 | 14 | signoff-14, goals and bench `test=latency` |
| Outline fixed at RTL freeze, bounding box at most 30,328.3 um² (goal `die_area_um2`) | 30,328 um² (174.15 um box, 100.44 um notch, 20,240 um² L) | the same | signoff-14, goals |
| Starting utilization 52% of the L | 51.9% | the same | place-1 |
| About 50,000 placed cells | 51,657 placed, 46,729 synthesized, 53,638 final | 58,531 final | final-5 |
| MBIST passes in simulation of the final netlist | passes on the synthesized and final netlists, and flags a stuck bit in all nine macros | the same | signoff-14, gatesim |
| Balanced scan chains | 16 chains of 709 or 710 flip-flops, restitched along the tree's leaves, each shifted in simulation | the same lengths | `make check-scan-shift` after signoff-14 |
| Coverage of lines and branches at least 90% | 100% and 100% | the same | signoff-14, coverage |

## Hand-off

`make final` builds the layout and `make views` writes the views into
`build/`, then checks them (`make check-views`). `doc/integration.rst` lists
each view with what it is built from and its known limits.

| View | File |
|---|---|
| GDS | `build/gds/vaf.gds` |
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
| `make ci` | the test command of CI: model tests, the formal proofs, the bench with coverage and mutants through the sign-off, the flow through placement, the placed-design checks in every mode, equivalence of the placed netlist, the early sign-off and the floorplan check |
| `make synth`, `make floorplan`, `make place` | synthesis, floorplan with the grid and scan swap, placement with scan stitching |
| `make final` | clock trees, routing, ECO, GDS and the layout picture |
| `make views` | the hand-off views, then `make check-views`, which holds the abstract and GDS to the L, matches the models' pins to the abstract, requires their arcs in the order FF < TT < SS, and times each mode's SDC in the layout timer and in OpenSTA |
| `make clock-figures`, `make hold-census` | clock insertion at the registers by corner, and the hold buffers by stage, kind and endpoint, held to release 1.1's 2,500 |
| `make hold-correlation` | each stage's hold figures on the final layout against a sign-off run's, and the margins they give |
| `make hold-path` | one endpoint's hold path on the final layout under global routes and extracted wires, clock paths expanded (`HOLD_PATH_ENDPOINT`, `HOLD_PATH_CORNER`) |
| `make check-formal` | the open-vertex, request-row and stride-edge proofs, each with a case that must fail |
| `make own-checks` | scan shift, four-state simulation of the RTL and the final netlist, reset release timing, drop map, SLVT share and the hold census |
| `make signoff` | the whole sign-off run on the final layout, then the own checks on its results (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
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

Nothing is pending in the sign-off. These limits of the evidence remain:

- **Mutants.** Two of 50 drawn mutants survive the sign-off's draw. Neither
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
  (0 to 1.1 ns after the mean `hclk` arrival): the least margin is +10.2 ps of
  hold at FF on final-5. The hand-off Liberty carries setup and hold arcs for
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
  0.9 ps more setup slack at SS on final-5 (6.7 ps on final-4, from its delay
  calculation on one `OA332x1` arc). The abstract's pins carry no antenna
  figures, the `mbist` mode has no timing model, and the models leave out
  clock uncertainty and the exceptions that name `-through` or `-to` points.
  No top-level run has read the views.
- **Flow figures on port paths.** The ECO stage reads its constraints before
  the routed database has wires, so its port budgets count from a register
  chosen without them; on release 1.0 its final setup figure was 8.8 ps above
  what the same timer gives with the register chosen with the wires. The
  route stage now reads its constraints again on its global routes. The
  sign-off chooses with the wires and is the judge.
- **Hold repair.** Release 1.1 holds 1,126 hold buffers, about 800 of them on
  the fill stage's D pins behind `fill_data`. At the sign-off those pins keep
  11 to 53 ps of hold at FF (median 29 ps) where the route stage repaired to
  7 ps, so the route stage sees these port paths well below the sign-off.
  The cause (run hold-path-1): the global routes overestimate the clock
  wires' delay, more on the fill stage's deep gated branch than at the port
  budgets' reference register, so these paths read about 8 ps worse there
  than on extracted wires, and the sign-off's own reference register adds
  about 6 ps more. A closer clock-wire estimate at the route stage was not
  tried. Chains are reordered within themselves only, and
  1,577 links still join two leaves. The margins rest on two layouts
  (release 1.0's and hold-E's); final-5, measured after the release
  (correlation-3), lies within them. One endpoint of hold-E fell 16 ps from
  its global-route figure once routed; the ECO's 4 ps repair mends such
  endpoints. `runs/hold_recovery.rst` lists what was not done.
- **Dont-use list.** Each bar carries its reason in `flow/dont_use.tcl`. Two
  rest on a single run rather than on the cells: the x1p5 sizes (freed in
  hold-D, whose clock tree came out 300 buffers larger), and the 36 weak
  sizes without an x1 twin, which stay barred as synthesis bars them. Runs
  whose placement differed from release 1.0's built trees of 1,116 to 1,130
  buffers against 816, and the cause was not found.
- **Run time.** A whole sign-off run takes 40 minutes to an hour (41 minutes
  in signoff-11, 50 in signoff-14), most of it in the port audit of the
  `clocks` check.
- **`LANES` = 3** is not built. Elaboration stops for any value above 2.
