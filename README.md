# Poyang-VAF

Poyang-VAF is the vertex attribute fetch unit of a GPU geometry front end. It
takes vertex indices, walks a 16-entry attribute descriptor table, fetches the
128-byte lines that hold each attribute from the L2 crossbar, keeps them in an
8 KB line buffer of eight 128x64 register files, and delivers every attribute
in index order as FP32 vectors on the shader input port. The block is flat,
built in the ASAP7 kit with two unpack lanes (`LANES` = 2) on an L-shaped
outline whose notch holds the index-fetch block. It comes in two speed grades
with the same function, outline, pins, bumps and power grid: 943 ps (1.06 GHz)
and 833 ps (1.2 GHz) on `clk`.

![Floorplan of release 1.2's layout, run nan-eco-3 on final-6, with the spare cells and the ones that the ECO used](runs/layout.png)

![Floorplan of the 1.2 GHz grade's layout, run g1200-7, with the same outline, pins, macros and spare plan](runs/layout_1200.png)

**Release 1.3** (commit e5705b8) adds the 1.2 GHz grade (`runs/grade_1200.rst`).
Its release run, `make signoff` from a clean checkout of commit a6abb65, rebuilt all three
layouts and gave SIGNOFF PASS for the base (signoff-23), the ECO (signoff-24)
and the grade (signoff-25, and with `--release` signoff-26), with the lock
compared and every own check passing; `make views` then wrote and checked
both grades' views (views-10, `runs/release.rst`). The release commit adds
only the run records and documents to a6abb65. Every figure below comes from
that run, and the clock insertion from `make clock-figures` on its build
(clock-figures-8): its layouts are the working build's g1200-7, final-6 and
nan-eco-3 byte for byte, and its figures those of signoff-20, signoff-17
and signoff-18 to the last digit. In release 1.3 the hand-off constraints of both
grades are one file a mode and corner (`doc/integration.rst`).

**Release 1.2** (commit 8a8363d) is the 943 ps grade as shipped: the base
layout final-6 with 275 spare cells, and the FLOAT16 NaN quieting ECO on them
(layout nan-eco-3, `runs/nan_eco.rst`). Release 1.3 doesn't change what its
RTL, patch and scripts build: rebuilt with release 1.3's scripts, final-6 and
nan-eco-3 come out byte for byte the same (run repro-1). **Release 1.1** is
commit 4a177c6 and **release 1.0** commit 3a863a4; `runs/release.rst` holds
each release's runs.

| Target (specification, or the project's goal) | 1.2 GHz grade (g1200-7) | Release 1.2 ECO (nan-eco-3) | Release 1.2 base (final-6) | Check |
|---|---|---|---|---|
| Sign-off with the lock | SIGNOFF PASS, `frozen` passed (signoff-25), and with `--release` (signoff-26) | SIGNOFF PASS, `frozen` passed (signoff-24) | SIGNOFF PASS (signoff-23) | all |
| Function | the base RTL with the patch in `eco/` | the base RTL with the patch | the base RTL | equiv, bench |
| `clk` period, uncertainty 28 ps setup and 8 ps hold | 833 ps | 943 ps | 943 ps | sdc |
| Setup at SS, 5% OCV, every mode | +9.8 ps in func and mbist, +595 ps in scan_shift | +38.7 ps | +38.7 ps | slack |
| Hold at SS and FF, every mode | +20.7 ps at SS, +5.7 ps at FF | +22.4, +4.3 ps | +22.1, +4.1 ps | slack |
| Cell area (goal) | 9,139.8 um² (at most 9,550 um²) | 8,681.8 um² (8,780) | 8,681.8 um² (8,780) | goals |
| Peak-workload power at TT (goal) | 31.95 mW (at most 34.0 mW) | 28.05 mW (28.5) | 28.03 mW (28.5) | power, goals |
| SLVT at most 35% of cells | 9.34% of final cells | 3.55% | 3.55% | `make check-slvt` |
| Hold buffers at most 2,500 | 1,395 | 1,233 | 1,233 | `make hold-census` |
| Static drop at most 2.4% per rail at peak power | 0.71% on VDD, 0.71% on VSS | 0.56%, 0.55% | 0.56%, 0.55% | ir |
| Mean clock arrival at the flip-flops at SS | 354.0 ps | 336.4 ps | 336.4 ps | `make clock-figures` |
| Port registers within 5% of the period of the mean arrival | within 15.3 ps on `clk` (41.7), 0.9 ps on `hclk` | within 18.0 ps (47.2) | within 18.2 ps (47.2) | clocks |
| Two attributes per cycle, resident-line latency at most 15 cycles | 2.000, 14 | 2.000, 14 | 2.000, 14 | bench, goals |
| Outline, pins, bumps and power grid of final-6 | kept (`frozen`) | kept (`frozen`) | the outline: a 174.15 um box, 100.44 um notch | frozen, goals |
| Balanced scan chains, MBIST in the final netlist | 16 chains of 709 or 710, MBIST passes | the same | the same | `make check-scan-shift`, gatesim |
| Spare cells | release 1.2's 275 and 34 ties, in place | 142 used by the ECO | 275 and 34 ties in 17 groups | `make check-spares` |

Port budgets are the specification's in both grades: fill 520 ps, index
330 ps, request 380 ps, shader 470 ps on `clk`, AHB 1.1 ns on `hclk`, counted
from the mean clock arrival at the registers.

## Building

You need the synthesis, place-and-route, simulation and equivalence tools
described in `tools/README.rst`, OpenROAD with OpenSTA, KLayout, Verilator,
SymbiYosys with Yices and the Yosys and ABC that it runs, Python 3.11, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the machine's
`signoff` command, which judges the design. Results go to `build/`, which is
not committed, and each stage reruns only when the content of its inputs
changes. Every target takes the 943 ps grade by default; `GRADE=vaf_1200`
builds and checks the 1.2 GHz grade under `build/vaf_1200` with its settings
(`flow/vaf_1200.mk`, `flow/vaf_1200.tcl`) and constraints
(`constraints/vaf_1200/`).

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model tests, the formal proofs, the benches with coverage and mutants of the base and the patched copy, both grades through placement side by side, and for each the placed-design checks in every mode, equivalence of the placed netlist, the early sign-off and the floorplan and spare check |
| `make final` | synthesis to GDS of the 943 ps base (`make synth`, `floorplan`, `place` stop earlier) |
| `make nan-eco` | release 1.2's metal-only ECO on the base's spare cells, under `build/nan_eco` |
| `make GRADE=vaf_1200 final` | synthesis of the patched copy to GDS of the 1.2 GHz grade |
| `make signoff` | the whole sign-off of the base, the ECO and the grade, each followed by its own checks, with the cone and both equivalence proofs (`SIGNOFF_ARGS=--record` records the grade's rows) |
| `make own-checks` | scan shift, four-state simulation of the RTL and the final netlist, reset release timing, drop map, SLVT share, the hold census and the spare count |
| `make views`, `make check-views` | the hand-off views of both grades, each in its own folder, and their checks (`doc/integration.rst`) |
| `make clock-figures`, `make hold-census`, `make hold-correlation` | clock insertion by corner, hold buffers by stage and kind, and each stage's hold optimism against a sign-off run |
| `make path-classes` | setup paths of a stage's database by the units they start and end in |
| `make eco-cone`, `make equivalence-eco` | the ECO's cone and its routed netlist's equivalence with the patched RTL |
| `make check-formal` | the open-vertex, request-row and stride-edge proofs, each with a case that must fail |

## Documents

- `doc/specification.rst`: the design, pipeline, floorplan, clocking and power grid
- `doc/interface.rst`: ports, registers and the outcome of every collision
- `doc/integration.rst`: rules for the integrator, both grades' views, and the known limits
- `doc/grade_1200.rst`: the plan of the 1.2 GHz grade
- `doc/design_review.rst`: the reviews' findings and the tests that cover them
- `runs/`: the run table (`runs/runs.rst`) and a record of each run that decided something

## Open

- The grade's clock tree, placement and useful-skew levers were not needed and not tried; its insertion at SS rose from 336.4 to 354.0 ps ([runs/grade_1200.rst](runs/grade_1200.rst)).
- At high effort the grade's clock tree stage repairs some hold itself (55 buffers on g1200-7), which release 1.2's never did ([runs/grade_1200.rst](runs/grade_1200.rst)).
- ECO masks M1 to M7 change, spare buffers and flip-flops are untried, and the equivalence tool can't localize the cone ([runs/nan_eco.rst](runs/nan_eco.rst)).
- Hold repair margins rest on few layouts, and the route stage over-repairs `fill_data` from its clock-wire estimate ([runs/hold_recovery.rst](runs/hold_recovery.rst)).
- Two of 50 mutants survive the sign-off's draw, which still counts them; `make check-stride-edge` and `make check-open-vertex` prove the properties that they would break ([doc/integration.rst](doc/integration.rst)).
- The block has not been timed flat inside a top, and its least hold slack at FF is +4.1 ps (base) and +5.7 ps (grade) ([doc/integration.rst](doc/integration.rst)).
- Zero-delay scan and netlist simulation, typical-only register-file views, no antenna figures on the abstract, no `mbist` timing model, and `LANES` = 3 not built ([doc/integration.rst](doc/integration.rst)).
