=====================
Whole sign-off runs
=====================

The layout was rebuilt from a clean checkout with ``make final`` (run final-3)
and judged by two whole runs of ``signoff run signoff/vaf.toml``. Only the ECO
stage changed since final-2, and the setup and hold figures of the flow are
the same to the tenth of a picosecond.

Bank 7 pin spacing (final-3)
----------------------------

Final-2 had left two M4 spacing markers at bank 7's ``rdata_out[2]`` pin. The
pin is 24 nm square on the macro's west edge, 24 nm below the macro's own M4
VDD strap. The router had reached it with a via from M5 dropped onto the pin,
and the minimum-area patch of that via ran 41 nm east into the macro::

    violation type: Metal Spacing
        srcs: net:_05218_ net:VDD
        bbox = (132.0080, 0.3600) - (132.0250, 0.3840) on Layer M4
    violation type: Metal Spacing
        srcs: net:_05218_ inst:u_line_buffer.g_bank\[7\].u_bank.u_macro
        bbox = (132.0250, 0.3360) - (132.0600, 0.3600) on Layer M4

The same pin on banks 1, 3 and 5 is reached by an M4 wire from the channel,
which needs no patch. Rerouting the net alone gave the same via again. The ECO
stage now blocks M5 over the register-file pins of each net it routes again,
and removes the blockages afterwards. The net then entered on M4 from 131.05
um, and the router's count fell from 2 to 0. The sign-off's routing check
passed with 7 of 7 items in a run of its own.

signoff-2
---------

The first whole run, at commit 661bdb3 with ``--record``, took 56 minutes.
Every check passed apart from the two rows that the pending list still held:

::

    FAIL  clocks       24 of 25 items passed, 3364 s
            fail pending/*: nothing fails under the pending row vaf:clocks: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row vaf:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL vaf (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, levels, faults

The clocks check, which had not finished in earlier runs, took 56 minutes,
most of it in the port audit (about 1,022 ports in each of the three modes,
twice over). The rows were removed and ``runs/signoff.csv`` was committed
from this run.

.. list-table:: signoff-2, figures by check
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Result
   * - slack
     - 54 of 54; setup +33.66 ps at SS in func and mbist
       (``u_sequencer.sequence_stride[8]`` to an address adder), +689 ps in
       scan_shift; hold +34.9 ps at SS, +20.7 ps at TT, +13.1 ps at FF
   * - clocks
     - tree in every mode (11,365 clock pins); clock-pin slew 25.3 ps at TT
       against 60; port registers within 14.8 ps of the mean ``clk`` arrival
       at SS (1,004 registers, limit 47.2 ps) and 0.6 ps of the mean ``hclk``
       arrival (79 registers, limit 125 ps)
   * - electrical
     - 19 of 19; worst slew 239 ps against 320, worst load 5.1 fF against 23
   * - sdc, constrained, exceptions
     - 33, 26 and 3 items; 16 exceptions, each with a reason and matching
       paths, 592 endpoints excepted
   * - ir, power
     - 0.57% on VDD and 0.56% on VSS against 2.4%; 28.9 mW at TT over the
       peak window of ``test=workload`` (5,269 to 11,705 ns)
   * - drc, lvs, routing
     - 258 rules with no marker judged, 0 opens, shorts and router violations
   * - bench, gatesim
     - 12 runs on the RTL, 24 on the synthesized and final netlists from
       three random starts and from all ones, MBIST faults included
   * - coverage, mutants
     - lines 99.84%, branches 99.78% (``rtl/vaf_release.sv`` 175 and 176
       unreached), 28 of 30 and 19 of 20 mutants caught

Bench cases after signoff-2
---------------------------

The three survivors of the mutant draw and the unreached arm got these
answers before the next run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Answer
   * - survivor 18, ``IDLE`` without the front, coalescer and queue terms
     - caught by a new case of ``test=mbist``: STATUS reads and MBIST starts
       while one resident vertex every nine cycles keeps a vertex in flight.
       On the mutant it fails with ``access 2: STATUS 08 with a vertex in
       flight, expected 40 under mask d9``
   * - survivor 13, descriptor 0's stride staging register on the falling edge
     - no port shows it while ``scan_en`` and ``scan_mode`` are low. Only the
       commit reads the register, and while descriptor 0's commit is pending
       every write to it is refused, so both edges capture the same value
       before any commit. All 12 runs pass on the mutant. Since then
       ``make check-stride-edge`` proves the mutant's outputs equal to the
       design's (see *Formal proofs* in ``runs/``)
   * - survivor 95, INVALIDATE without the sequencer's open-vertex flag
     - no port shows it. The flag is set only at an edge that also loads the
       sequence stage, which stays full while the flag is set, so the front is
       never empty with a vertex open. ``make check-open-vertex`` proves this
       invariant, and that ``inv_go`` equals the mutant's, by induction on the
       sequencer from reset, and refutes a false claim. All 12 runs pass on
       the mutant
   * - ``rtl/vaf_release.sv`` 175 and 176, two lanes on one bank and row
     - reached by a new case of ``test=coalesce`` (four pairs of descriptors
       on one word of resident lines, 2.000 attributes per cycle). With line
       176 removed the run fails on lane 1's data

signoff-3
---------

The second whole run, at commit 3d1a2e3 without ``--record``, took 55
minutes on the same layout, with the new bench cases and an empty pending
list. The record check compared its 17 figures with those of signoff-2 and
found each within 2%.

::

    PASS  clocks       24 of 24 items passed, 3326 s
    PASS  mutants      2 of 2 items passed, 1386 s
            note: survivor 13 (all): rtl/vaf_clock_gate.sv:10: g_lane_back[0].u_rotator.g_word[0].u_held_gate.clk inverted at pin CLK of u_regfile.g_descriptor[0].u_stride_gate.u_icg
            note: survivor 95 (control): rtl/vaf_sequencer.sv:97: '~vertex_active' stuck at 1, in the logic of u_coalescer.inv_go
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vaf: 30 passed; not applicable: frozen, antenna, levels, faults

Timing, clocks, drop and power are the same as in signoff-2. Coverage rose to
100% of lines and branches, and the mutant draw to 29 of 30 and 19 of 20.
Not applicable were ``frozen`` (nothing is frozen), ``antenna`` (the kit has
no antenna rules), ``levels`` (no hardened block) and ``faults`` (no planted
fault is listed).

signoff-4
---------

A third whole run, ``signoff run signoff/vaf.toml --release`` at commit
d7b4fb5 on the same layout, applied the release bars and took 62 minutes
while CI ran beside it. It gave the same figures and the same verdict::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vaf: 30 passed; not applicable: frozen, antenna, levels, faults

signoff-5
---------

A fourth whole run, ``make signoff`` at commit f33c4c1 with sign-off version
1.6d, found every stage of the layout current and ran the sign-off and then
the own checks. Only checks and documents changed after that commit, so the
layout is that of final-3. The sign-off took 60 minutes while CI ran beside it
for 15 of them, and every figure in its report equals signoff-3's::

    PASS  slack        54 of 54 items passed, 527 s
    PASS  gatesim      24 of 24 items passed, 1182 s
    PASS  clocks       24 of 24 items passed, 3594 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vaf: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks that followed ran from the files of commit 8cc22d5, which
adds the four-state run of the netlist and the reset release timing::

    scan shift: PASS, all 16 chains
    four state: PASS
    four state: netlist run, scan_out not checked
    four state: PASS
    reset release: PASS at SS, hresetn from 0 to 1100 ps after the mean hclk arrival
    reset release: PASS at FF, hresetn from 0 to 1100 ps after the mean hclk arrival
    ir map: VDD 132667 points, 180 bumps, worst drop 3.99 mV (0.57% of 0.70 V), picture build/ir/ir_VDD.png
    slvt share: PASS, 5.88% SLVT, limit 35%
    own checks: every check passed

signoff-6
---------

A release run, ``signoff run signoff/vaf.toml --release`` at commit 8f66595
on the layout of final-3, took 58 minutes and passed with the release bars.
Every figure of its report equals signoff-5's, apart from the RTL simulation
time (6.98 s against 7.15 s)::

    PASS  slack        54 of 54 items passed, 490 s
    PASS  gatesim      24 of 24 items passed, 1184 s
    PASS  clocks       24 of 24 items passed, 3398 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vaf: 30 passed; not applicable: frozen, antenna, levels, faults

signoff-7
---------

The floorplan change of commit b20ee9f keeps the rows one row clear of the
die's south and north edges, so that no shape lies outside the outline (see
the record of the hand-off views). It rebuilt the layout as final-4, and the
limits gained a goal that holds the outline's bounding box. ``make signoff``
at commit b20ee9f, in a second working tree of the repository, ran the whole
sign-off on final-4 in 60 minutes and then the own checks. The lock check had
no lock folder beside that tree and was not applicable, so this run is no
release run::

    PASS  slack        54 of 54 items passed, 535 s
    PASS  clocks       24 of 24 items passed, 3577 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vaf: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The goals check names the three goals with their figures::

    bench_attributes_per_cycle: 2 (at least 2)
    bench_max_resident_latency_cycles: 14 (at most 15)
    die_area_um2: 30328 (at most 30328)

The die area is the bounding box, 174.15 um square, against the goal's
30,328.3 um². The record check compared the run's figures with
``runs/signoff.csv`` of signoff-2 and found each within its tolerance.

.. table:: Figures of final-3 (signoff-3) and final-4 (signoff-7)

   ====================================  ==================  ==================
   Figure                                final-3             final-4
   ====================================  ==================  ==================
   Setup at SS, func and mbist           +33.7 ps            +38.0 ps
   Setup at SS, scan_shift               +689 ps             +690 ps
   Hold at SS, TT, FF                    +34.9, +20.7,       +38.3, +23.6,
                                         +13.1 ps            +12.5 ps
   Port registers from the mean, SS      14.8 ps, 0.6 ps     20.2 ps, 0.6 ps
   (``clk``, ``hclk``)
   Drop on VDD, VSS                      0.57%, 0.56%        0.58%, 0.56%
   Power at TT, peak workload            28.87 mW            28.94 mW
   Cell area, wire length                9,140 um²,          9,055 um²,
                                         488,606 um          494,940 um
   Final cells (census)                  59,352              58,531
   ====================================  ==================  ==================

The worst setup path at SS is ``req_ready`` to
``u_request_queue.head_slot[2]`` on both layouts' sign-off. The worst hold at
FF moved from a rotator's SI path to
``u_coalescer.compare_ahead[3]`` to ``u_request_queue.staged_line[37]/SI``.
The mutant draw again leaves survivors 13 and 95 (29 of 30 and 19 of 20
caught). The own checks passed::

    scan shift: PASS, all 16 chains
    reset release: PASS at FF, hresetn from 0 to 1100 ps after the mean hclk arrival
    ir map: VDD 136511 points, 180 bumps, worst drop 4.05 mV (0.58% of 0.70 V), picture build/ir/ir_VDD.png
    ir map: VSS 136511 points, 180 bumps, worst drop 3.92 mV (0.56% of 0.70 V), picture build/ir/ir_VSS.png
    slvt share: PASS, 6.95% SLVT, limit 35%
    own checks: every check passed

Pictures
--------

``layout.png`` is drawn from the DEF of final-4 by ``make runs/layout.png``.
``ir_VDD.png``, ``ir_VSS.png`` and ``ir_worst.csv`` are drawn by ``make
check-ir-map`` from the drop solution of signoff-7. The worst points lie at
the register-file clock buffers in the bank channels, between the bump
columns.

Not covered by these runs: the hand-off views of ``make views``, which the
sign-off does not read, and the drc deck outside the 65 of 324 windows that
it drew. The views are checked by ``make check-views`` instead. On the views
of final-3 it found the abstract's 1,029 signal pins in every Liberty, setup
and hold arcs on all 622 interface inputs, clock-to-output on all 368
interface outputs in the order FF < TT < SS, and ``clk`` insertion of 109.6,
147.4 and 213.4 ps. An SS view renamed as the FF one fails it on 370 arcs.
The views are now written with ``hresetn`` timed as an AHB input, and the
check also requires its setup and hold arcs (see *Fabric reset release*).
