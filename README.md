# Poyang-VAF

Poyang-VAF is the vertex attribute fetch unit of a GPU geometry front end. It
takes vertex indices, walks a 16-entry attribute descriptor table, fetches the
128-byte lines that hold each attribute from the L2 crossbar, keeps them in an
8 KB line buffer of eight 128x64 register files, and delivers every attribute
in index order as FP32 vectors on the shader input port. The block is flat,
built in the ASAP7 kit at 943 ps (1.06 GHz) with two unpack lanes
(`LANES` = 2), on an L-shaped outline whose notch holds the index-fetch block.

![Routed layout](runs/layout.png)

**The block is signed off.** The whole run signoff-3 of `signoff run
signoff/vaf.toml` ended in SIGNOFF PASS at commit 3d1a2e3, on the layout of
run final-3, which `make final` builds from that commit. The release run
signoff-4 (`--release`) passed on the same layout, and `make signoff` at
commit f33c4c1 (signoff-5, sign-off version 1.6d) passed again with the same
figures and the own checks. The release run signoff-6 passed at commit 8f66595,
after which only documents changed. The figures below come from signoff-3 unless the
last column names another, and `runs/` holds the records. Known weaknesses
that no check fails are listed under [Notes](#notes).

| Target (specification) | Measured | Run |
|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, every mode | +33.7 ps in func and mbist, +689 ps in scan_shift, TNS 0 | signoff-3, slack |
| Hold at SS and FF, every mode | +34.9 ps at SS, +13.1 ps at FF | signoff-3, slack |
| Port registers near the mean clock arrival | within 14.8 ps on `clk` (limit 47.2 ps), 0.6 ps on `hclk` | signoff-3, clocks |
| SLVT at most 35% of cells | 5.9% of 59,352 final cells | `make check-slvt`, final-3 |
| Port budgets: fill 520 ps, index 330 ps, request 380 ps, shader 470 ps, AHB 1.1 ns on `hclk` | set from the mean clock arrival in every mode | signoff-3, sdc |
| Static drop at most 3% per rail at 1.25 times peak power (2.4% at peak) | 0.57% on VDD, 0.56% on VSS at peak-workload power (28.9 mW at TT) | signoff-3, ir and power |
| Two attributes per cycle without bank conflicts | 2.000 | signoff-3, bench `test=workload` |
| Resident-line latency at most 15 cycles | 14 | signoff-3, bench `test=latency` |
| Starting utilization 52% of the L | 51.9% (174.15 um box, 100.44 um notch, 20,240 um² L) | place-1 |
| About 50,000 placed cells | 51,561 placed, 46,729 synthesized, 59,352 final | final-3 |
| MBIST passes in simulation of the final netlist | passes on the synthesized and final netlists, and flags a stuck bit in all nine macros | signoff-3, gatesim |
| Balanced scan chains | 16 chains of 709 or 710 flip-flops, each shifted in simulation | `make check-scan-shift`, final-3 |
| Coverage of lines and branches at least 90% | 100% and 100% | signoff-3, coverage |

## Building

You need the installed synthesis, place-and-route, simulation and equivalence
tools described in `tools/README.rst`, OpenROAD, KLayout, Verilator,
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
| `make views` | hand-off views: LEF, Liberty of each corner, netlist, SPEF and the SDC of each mode, then `make check-views`, which matches the views' pins to the LEF and requires interface arcs at every corner, ordered FF < TT < SS |
| `make check-formal` | the open-vertex, request-row and stride-edge proofs, each with a case that must fail |
| `make own-checks` | scan shift, four-state simulation of the RTL and the final netlist, reset release timing, drop map and SLVT share |
| `make signoff` | the whole sign-off run on the final layout, then the own checks on its results |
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
  (0 to 1.1 ns after the mean `hclk` arrival): the least margin is +9.0 ps of
  hold at FF. The hand-off Liberty carries setup and hold arcs for `hresetn`
  against `hclk`, written with that window, so the top can check the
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
- **Run time.** A whole sign-off run takes about an hour, most of it in the
  port audit of the `clocks` check.
- **`LANES` = 3** is not built. Elaboration stops for any value above 2.
