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

![Floorplan of the 943 ps grade's layout, run final-8, with its spare cells](runs/layout.png)

![Floorplan of the 1.2 GHz grade's layout, run g1200-8, with the same outline, pins, macros and spare plan](runs/layout_1200.png)

Both grades are built from the RTL with the FLOAT16 NaN quieting and the
line-carry mend, on release 1.2's outline, pins, macros, bumps and power grid
(`runs/line_carry.rst`). In that mend the coalescer compares line L + 1
without a carry register, so an entry on the last line of an 8 KB block no
longer waits a cycle. `make signoff` at commit e4da346 gave SIGNOFF PASS
for both grades with the lock compared and every own check passing
(signoff-27 and signoff-28). The same command at e577d15, on both layouts
rebuilt from committed files on an empty build folder, gave SIGNOFF PASS again
with every recorded figure equal (signoff-29 and signoff-30), and every figure
below comes from these runs but the clock arrival, which `make clock-figures` measured on the same layouts
(clock-figures-9). `make views` wrote and checked both grades' hand-off views
from them (views-11, `doc/integration.rst`), and CI passed from clean clones
of e577d15 (ci-15, 10.9 minutes) and 4500d41 (ci-16, 8.8 minutes).
In release 1.3 and earlier the 943 ps grade was release 1.2's metal-only ECO
on the base layout final-6. Its scripts, patch and configuration
(`flow/nan_eco.tcl`, `eco/cone.py`, `signoff/vaf_eco.toml`) stay in the tree
and run at commit e5705b8. Release 1.3 is commit e5705b8, release 1.2
commit 8a8363d, release 1.1 commit 4a177c6 and release 1.0 commit 3a863a4,
and `runs/release.rst` holds each release's runs.

| Target (specification, or the project's goal) | 1.2 GHz grade (g1200-8) | 943 ps grade (final-8) | Check |
|---|---|---|---|
| Sign-off with the lock | SIGNOFF PASS, `frozen` passed (signoff-28) | SIGNOFF PASS, `frozen` passed (signoff-27) | all |
| Function | the RTL with the patch in `eco/` | the same | equiv, bench |
| `clk` period, uncertainty 28 ps setup and 8 ps hold | 833 ps | 943 ps | sdc |
| Setup at SS, 5% OCV, every mode | +9.3 ps in func and mbist, +584 ps in scan_shift | +38.1 ps in func and mbist, +685 ps in scan_shift | slack |
| Hold at SS and FF, every mode | +15.6 ps at SS, +3.1 ps at FF | +10.1 ps at SS, +3.7 ps at FF | slack |
| Cell area (goal) | 9,373.0 um² (at most 9,550 um²) | 8,759.4 um² (at most 8,780 um²) | goals |
| Peak-workload power at TT (goal) | 32.06 mW (at most 34.0 mW) | 27.71 mW (at most 28.5 mW) | power, goals |
| SLVT at most 35% of cells | 7.00% of final cells | 4.58% | `make check-slvt` |
| Hold buffers at most 2,500 | 1,776 (948 of them from the clock tree stage) | 992 | `make hold-census` |
| Static drop at most 2.4% per rail at peak power | 0.66% on VDD, 0.63% on VSS | 0.60% on VDD, 0.57% on VSS | ir |
| Mean clock arrival at the flip-flops at SS | 348.4 ps on `clk`, 218.3 ps on `hclk` (clock-figures-9) | 343.3 ps on `clk`, 109.2 ps on `hclk` (clock-figures-9) | `make clock-figures` |
| Port registers within 5% of the period of the mean arrival | within 16.6 ps on `clk` (41.7) | within 16.8 ps on `clk` (47.2) | clocks |
| Two attributes per cycle, resident-line latency at most 15 cycles, block-end vertex included | 2.000, 14 | 2.000, 14 | bench, goals |
| One attribute per cycle and edge 18 at `LANES` = 1 | 1.000, 18 (the same RTL) | 1.000, 18 | `make check-lanes-1` |
| Outline, pins, macros, bumps and power grid of release 1.2's final-6 | kept (`frozen`) | kept (`frozen`): a 174.15 um box, 100.44 um notch | frozen, goals |
| Balanced scan chains, MBIST in the final netlist | 16 chains of 705 or 706, MBIST passes | 16 chains of 705 or 706, MBIST passes | `make check-scan-shift`, gatesim |
| Spare cells | 275 and 34 ties in 17 groups | 275 and 34 ties in 17 groups | `make check-spares` |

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
changes. Both grades build from the patched copy under `build/patched`, which
is the committed RTL with the FLOAT16 NaN quieting patch of `eco/` applied.
Every target takes the 943 ps grade by default; `GRADE=vaf_1200`
builds and checks the 1.2 GHz grade under `build/vaf_1200` with its settings
(`flow/vaf_1200.mk`, `flow/vaf_1200.tcl`) and constraints
(`constraints/vaf_1200/`).

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model tests, the formal proofs, the `LANES` = 1 runs, the bench with coverage and mutants of the patched copy, both grades through placement side by side, and for each the placed-design checks in every mode, equivalence of the placed netlist, the early sign-off and the floorplan and spare check |
| `make final` | synthesis to GDS of the 943 ps grade (`make synth`, `floorplan`, `place` stop earlier) |
| `make GRADE=vaf_1200 final` | synthesis to GDS of the 1.2 GHz grade |
| `make signoff` | the whole sign-off of both grades, each followed by its own checks and the equivalence proof of its routed netlist (`SIGNOFF_ARGS=--record` records their rows) |
| `make own-checks` | scan shift, four-state simulation of the RTL and the final netlist, reset release timing, drop map, SLVT share, the hold census and the spare count |
| `make views`, `make check-views` | the hand-off views of both grades, each in its own folder, and their checks (`doc/integration.rst`) |
| `make clock-figures`, `make hold-census`, `make hold-correlation` | clock insertion by corner, hold buffers by stage and kind, and each stage's hold optimism against a sign-off run |
| `make path-classes` | setup paths of a stage's database by the units they start and end in |
| `make check-formal` | the open-vertex, request-row, stride-edge and carry-compare proofs, each with a case that must fail |
| `make check-lanes-1` | the latency and workload tests on a `LANES` = 1 copy of the bench, and the lines of the coalescer before the line-carry mend, which must fail |

## Documents

- `doc/specification.rst`: the design, pipeline, floorplan, clocking and power grid
- `doc/interface.rst`: ports, registers and the outcome of every collision
- `doc/integration.rst`: rules for the integrator, both grades' views, and the known limits
- `doc/grade_1200.rst`: the plan of the 1.2 GHz grade
- `doc/design_review.rst`: the reviews' findings and the tests that cover them
- `runs/`: the run table (`runs/runs.rst`) and a record of each run that decided something

## Open

- The grade's clock tree, placement and useful-skew levers were not needed and not tried ([runs/grade_1200.rst](runs/grade_1200.rst)).
- The clock tree stage's setup repair also mends hold on the placement's estimates in its high-effort rounds: 25 buffers on final-8, 948 on g1200-8, of which 516 are not needed at a 5 ps hold margin in the final timing; the grade's total of 1,776 stays within 2,500 and its goals are met. Taking them out at that stage (trial cts-hold-2) left 1,263 and 1.3 ps more setup but 1.4 ps less hold on the grade, and was not taken ([runs/line_carry.rst](runs/line_carry.rst)).
- The 1.2 GHz grade's `hclk` tree came out six levels deep (three on final-8), and why was not looked into ([doc/integration.rst](doc/integration.rst)).
- The carry-free compare costs about 240 um² at 833 ps against an incrementer ahead of the compare, which was tried once and not taken ([runs/line_carry.rst](runs/line_carry.rst)).
- Spare buffers and flip-flops are untried, and no ECO has been made on the new layouts' spares ([doc/integration.rst](doc/integration.rst)).
- Hold repair margins rest on few layouts, and the route stage over-repairs `fill_data` from its clock-wire estimate ([runs/hold_recovery.rst](runs/hold_recovery.rst)).
- One of 51 mutants survives the sign-off's draw, which still counts it; `make check-stride-edge` proves the property that it would break ([doc/integration.rst](doc/integration.rst)).
- The block has not been timed flat inside a top, and its least hold slack at FF is +3.7 ps (943 ps grade) and +3.1 ps (1.2 GHz grade) ([doc/integration.rst](doc/integration.rst)).
- Zero-delay scan and netlist simulation, typical-only register-file views, no antenna figures on the abstract, no `mbist` timing model, and `LANES` = 3 not built ([doc/integration.rst](doc/integration.rst)).
