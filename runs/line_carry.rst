==========================
Line-carry mend
==========================

The specification's bench measures, in its latency and workload runs, vertex
511 of four buffers of 16-byte vertices whose lines all lie last in their
8 KB blocks (address bits 12:7 all ones). On the coalescer of release 1.3 the
eighth attribute of that vertex transferred at edge 18 against the limit of
15, and a stream of it ran at 1.001 attributes per cycle against 2.0. Runs
bench-before-1 and bench-after-1 are ``signoff run signoff/vaf.toml --only
bench``, before and after the mend. The ``LANES`` = 1 runs are ``make
check-lanes-1``, the same two tests on a copy of the patched bench with
``LANES`` set to 1.

Cause
-----

The coalescer formed the upper bits of line L + 1 (address bits 47:13 plus
one) in a register that was loaded from the generate-2 address one cycle
after the entry arrived. Every entry with a lane on the last line of a block
at byte offset 112 or more waited that cycle before the compare register,
also when the attribute didn't cross into the next line. Each such entry
cost a cycle, and the cycles added up along a vertex and along a stream::

    latency: index 511 on the last lines of 8 KB blocks, first attributes at edge 12, eighth at edge 18
    workload: 1600 resident attributes on the last lines of 8 KB blocks in 1599 cycles
    FIGURE attributes_per_cycle 1.001

Fix
---

Every compare with line L + 1 now checks a + 1 = t bit by bit. With t = a +
1, the carry into bit i is a[i − 1] AND NOT t[i − 1] (1 into bit 0), so each
bit of a XOR t must equal that term. The compare is as deep as an equality
and needs no adder. The sum itself is formed only for the compare register,
from which the request and the tag take the line. The register and the hold
are gone (commit d4ac621)::

    latency: index 511 on the last lines of 8 KB blocks, first attributes at edge 11, eighth at edge 14
    workload: 1600 resident attributes on the last lines of 8 KB blocks in 800 cycles
    FIGURE attributes_per_cycle 2.000

.. list-table:: Block-end vertex before and after the mend
   :header-rows: 1

   * - Run
     - ``LANES``
     - Eighth attribute (edge)
     - Block-end stream (attributes per cycle)
   * - bench-before-1 (d272f6d)
     - 2
     - 18
     - 1.001
   * - bench-after-1 (d4ac621)
     - 2
     - 14
     - 2.000
   * - lanes-1-before (d272f6d's coalescer)
     - 1
     - 26
     - 0.500
   * - lanes-1 (d4ac621)
     - 1
     - 18
     - 1.000

Indices 0 to 3 of the same table give edge 14 at ``LANES`` = 2 and edge 18 at
``LANES`` = 1 before and after, and every other bench run passed in
bench-after-1. ``make check-lanes-1`` keeps the lines of lanes-1-before in
``tests/cases`` and must fail on them.

Proof
-----

``make check-carry-compare`` binds claims into the coalescer and proves with
Yosys's SAT solver that every carry-free compare equals the plain compare of
the summed line: 32 compares with the tags, one lane and tag at a time, and
the compares within the entry and with the entry ahead together (run
carry-compare-1, 33 proofs in 18 s). The flip-flops are cut into free inputs
and the clock gates pass the clock (``checks/icg_pass.v``), so the claims
hold for every state. A claim that takes line L's upper bits for line L + 1
is refuted for all 32 tag compares. Two earlier attempts gave no answer:
k-induction at depth 4 with SymbiYosys and Yices on the whole coalescer
(600 s, also at depth 1), and all 32 tag claims in one SAT problem (300 s).

Choice of compare
-----------------

An incrementer ahead of a plain compare was also tried. Synthesis of the
patched RTL at 943 ps gave these areas:

.. list-table:: Synthesis at 943 ps by compare (estimate)
   :header-rows: 1

   * - Coalescer
     - Cells
     - Area (um²)
   * - release 1.3's, with the hold
     - 46,886
     - 9,625.4
   * - incrementer ahead of the compare
     - 47,420
     - 9,636.2
   * - carry-free compare
     - 48,362
     - 9,720.2

Laid out at 833 ps, the incrementer gave 9,130.0 um² and a flow figure of
+1.3 ps (trial g1200-inc-1), against 9,373.0 um² and +0.2 ps for the
carry-free compare (g1200-8). At placement of g1200-8 the path from the
sequencer into the coalescer's compare held +53.2 ps, the least of the
coalescer's classes, and the incrementer adds about six gate levels to it.
The carry-free compare was kept, because it leaves that margin whole and
both meet the grades' goals. Its cost is about 240 um² at 833 ps.

Layouts
-------

Both grades now build from the patched copy, which adds the FLOAT16 NaN
quieting to the RTL, and release 1.2's metal-only ECO is no longer built.
The first 943 ps layout, final-7, sized its box from the larger netlist
(174.96 um against 174.15 um), which moves every pin. The box is now held at
174.15 um for both grades in ``flow/settings.tcl``, and final-8 is the
943 ps grade's layout.

Both configurations compare their final layouts with
``signoff/frozen_floorplan.def``, the outline, rows, pins, macros and the
power grid on M8, M9, V7 and V8 of final-6. ``flow/frozen_floorplan.py``
wrote it from final-6 rebuilt at e5705b8 (run ref-final-6, final DEF sha256
c9f7ee68…), and the same reduction of final-8's and g1200-8's DEFs equals
it line for line. The committed bumps equal final-6's.

.. list-table:: Layouts of the mended RTL, flow figures
   :header-rows: 1

   * - Run
     - Grade
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Area (um²)
   * - final-8
     - 943 ps
     - +24.0
     - +4.3
     - 8,759.4
   * - g1200-8
     - 833 ps
     - +0.2
     - +6.0
     - 9,373.0

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at commit e4da346 (09:41 to 11:53 by
the machine's clock) signed off both grades with the lock compared, each
followed by its own checks and the equivalence proof of its routed netlist,
and recorded both grades' rows in ``runs/signoff.csv``::

    SIGNOFF PASS vaf: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vaf_1200: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - final-8, 943 ps (signoff-27)
     - g1200-8, 833 ps (signoff-28)
   * - Setup at SS, func and mbist
     - +38.1 ps
     - +9.3 ps
   * - Hold at SS, at FF
     - +10.1 ps, +3.7 ps
     - +15.6 ps, +3.1 ps
   * - Cell area (goal)
     - 8,759.4 um² (8,780)
     - 9,373.0 um² (9,550)
   * - Peak-workload power at TT (goal)
     - 27.71 mW (28.5)
     - 32.06 mW (34.0)
   * - Static drop, VDD and VSS
     - 0.60%, 0.57%
     - 0.66%, 0.63%
   * - Port registers from the mean arrival
     - 16.8 ps
     - 16.6 ps
   * - Hold buffers (from the clock tree stage)
     - 992 (25)
     - 1,776 (948)
   * - SLVT share
     - 4.58%
     - 7.00%
   * - Bench
     - 2.000 attributes per cycle, 14 edges
     - 2.000, 14
   * - Mutants of 51
     - 49 caught, 1 survived, 1 equivalent
     - the same

The own checks passed on both (scan shift of 16 chains of 705 or 706,
four-state runs of the RTL and the final netlist, reset release with at
least +10.8 ps of hold at FF on final-8, drop map, SLVT share, hold census
and spares), and both routed netlists were proved equal to the patched RTL.
The survivor is the stride-edge mutant that ``make check-stride-edge``
covers. The sign-off now judges the open-vertex mutant equivalent.

When this sign-off was recorded, ``make views`` and ``make clock-figures``
had not been run on these layouts, and CI had not been run from a clean clone
of these commits.

CI, views and clock insertion
-----------------------------

CI on these commits failed once, in the floorplan test that moves density
spare group 2 to a fixed point and expects the check to fail: on final-8's
placement that point lay 21.9 um from group 0, above the least gap of
10.9 um, so the damaged design passed::

    floorplan: pass density spares: 6 groups held 10.9 um apart, closest density_0 and density_2 at 21.9 um
    FAILED checks/test_floorplan.py::test_misplaced_spares_fail[density spares-...] - assert 0 == 1

Commit e577d15 puts group 2 on the placed spare of group 0 instead, wherever
the placer put it, and the test fails the damaged design on final-8's
placement (9 of 9 tests pass). Run ci-15, ``.ci/run`` from a clean clone of
e577d15 with an empty build folder, then passed in 10.9 minutes, and run
ci-16 from a clean clone of 4500d41, after the records below, in 8.8
minutes::

    ci: every step passed

``make -j2 final grade-1200-final`` at 2d55f18 rebuilt both layouts on an
empty build folder in about 11 minutes; their flow figures equal those of
final-8 and g1200-8 in the table above. Run views-11 wrote and checked both
grades' views from them (``handoff_views.rst``), and run clock-figures-9
measured their clock insertion (``doc/integration.rst``, Clock insertion)::

    clock figures: clk at SS on final-8: least 323.2 ps, mean 343.3 ps, greatest 434.7 ps, port skew 25.3 ps
    clock figures: clk at SS on g1200-8: least 337.3 ps, mean 348.4 ps, greatest 397.5 ps, port skew 21.8 ps

Sign-off on the rebuilt layouts
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` at commit e577d15, on the layouts
rebuilt above (16:29 to 17:27 by the machine's clock), signed off both grades
again, each followed by its own checks and its equivalence proof, all of
which passed (runs signoff-29 and signoff-30)::

    SIGNOFF PASS vaf: 30 passed; not applicable: antenna, levels, faults, record
    equivalence: PASS: build/eco/final.v is equivalent to the RTL (13 s)
    SIGNOFF PASS vaf_1200: 30 passed; not applicable: antenna, levels, faults, record
    equivalence: PASS: build/vaf_1200/eco/final.v is equivalent to the RTL (14 s)

Both grades' 17 recorded figures came out equal to signoff-27's and
signoff-28's, so ``runs/signoff.csv`` did not change, and the committed
floorplan pictures came out byte for byte the same. The drop maps in
``runs/`` (``ir_VDD.png``, ``ir_VSS.png``, ``ir_worst.csv``) are now final-8's,
drawn by the own checks of signoff-29 (4.23 mV on VDD, 3.96 mV on VSS); they
were release 1.2's ECO layout's before. Figures of these runs not in the
table above:

.. list-table:: Further figures of signoff-29 and signoff-30
   :header-rows: 1

   * - Figure
     - final-8 (signoff-29)
     - g1200-8 (signoff-30)
   * - Setup at SS in scan_shift
     - +685 ps
     - +584 ps
   * - Port registers from the mean arrival at SS, ``hclk``
     - 0.6 ps
     - 0.6 ps
   * - ``hresetn`` release, least hold at FF and setup at SS
     - +10.8 ps, +1,158.4 ps
     - +5.4 ps, +1,146.6 ps
   * - Static drop, VDD and VSS
     - 4.23 mV, 3.96 mV
     - 4.60 mV, 4.38 mV
   * - Scan chains
     - 16 of 705 or 706
     - 16 of 705 or 706

The bench's coalesce test now runs two aligned float3 streams at 2.000
attributes per cycle (signoff-29). Run bench-before-2, the bench alone at
d272f6d (before the mend, without the NaN quieting), gave 1.997 there, besides
the two failures of bench-before-1::

    coalesce: two aligned streams at 1.997 attributes per cycle, 648 lane bank conflicts
    coalesce: two aligned streams at 2.000 attributes per cycle, 642 lane bank conflicts

Hold buffers at the clock tree stage
------------------------------------

The clock tree stage repairs setup only. On g1200-8 that repair ran into its
high-effort rounds, and those rounds also mend hold on the placement's
estimates, where the fill stage's ``beat_word`` registers behind ``fill_data``
read -34.3 ps (log of the grade's clock tree stage)::

    [INFO RSZ-0046] Found 450 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 875 hold buffers.
    cts: setup WNS 12.5 ps, TNS 0.0 ps; hold WNS -0.1 ps, TNS -0.3 ps

On final-8 the repair met setup in its first round and mended 23 endpoints
with 25 buffers. The later stages add 967 hold buffers on final-8 and 828 on
g1200-8, most of them on the fill stage's D pins (``hold_recovery.rst``).
The own hold census of signoff-30 counts the buffers whose delay the final
timing does not need, at each margin of hold slack, and sorts them here by
the stage that added them:

.. list-table:: Hold buffers that the final timing does not need, by stage (census of signoff-29 and signoff-30)
   :header-rows: 1

   * - Layout, stage
     - Added
     - Not needed at 15 ps
     - at 8 ps
     - at 5 ps
   * - final-8, clock tree
     - 25
     - 0
     - 2
     - 4
   * - final-8, route and ECO stages
     - 967
     - 52
     - 134
     - 223
   * - g1200-8, clock tree
     - 948
     - 378
     - 473
     - 516
   * - g1200-8, route and ECO stages
     - 828
     - 76
     - 355
     - 432

More than half of the grade's clock tree stage buffers are not needed at a
5 ps margin, so that stage over-repairs on the placement's estimates. At that
margin the census finds 948 removable hold buffers in all on g1200-8, 516 of
them from the clock tree stage, which take 70.74 um² and 0.34 mW at TT
together (final-8: 227). g1200-8
holds 1,776 hold buffers against 992 on final-8, within the limit of 2,500,
and meets its area and power goals.

Two trials at the clock tree stage, each on a disposable copy of e577d15 with
its own build folder, looked for a way to keep that stage's setup repair from
mending hold:

- cts-hold-1: the grade's setup repair at that stage given a hold margin of
  -60 ps (OpenROAD's ``-hold_margin``). The log came out as before, 62, 11
  and 875 hold buffers, so the margin does not reach the hold mending inside
  the setup repair.
- cts-hold-2: every hold buffer that the setup repair put in taken out again
  with ``remove_buffers`` right after it, in both grades, so that hold is
  repaired on the global routes alone, as the stage intends. The grade's
  route stage then added 1,262 and its ECO stage one, 1,263 in all against
  1,776, and the 943 ps grade's route and ECO stages added 970 in all,
  against 25 and 967 before. The grade's sign-off slack (``signoff run --only
  slack,electrical,size``) and the flow figures::

      cts: 948 hold buffers of the setup repair taken out
      eco: final setup WNS 0.7 ps, TNS 0.0 ps, hold WNS 5.7 ps, TNS 0.0 ps      (g1200-8: 0.2 and 6.0)
      eco: final setup WNS 20.3 ps, TNS 0.0 ps, hold WNS 4.5 ps, TNS 0.0 ps     (final-8: 24.0 and 4.3)
      figures: setup_slack_ns=0.010589 hold_slack_ns=0.00167                  (g1200-8: 0.009322 and 0.003116)

  The grade's worst setup path still ran from ``fill_data`` into
  ``beat_word`` (+10.6 ps against +9.3 ps), now through the route stage's
  hold buffers, and its least hold fell to +1.7 ps, at ``scan_in[9]`` into a
  scan input of the output stage in scan shift at FF.

cts-hold-2 saves 513 of the grade's hold buffers (about 39 um² at the census's
mean area of a hold buffer, not measured) and 1.3 ps of setup, and costs
1.4 ps of the least hold slack, which the integration notes already name as
the block's thinnest margin at a top. It costs the 943 ps grade 3.7 ps of
flow setup for 22 buffers. Both grades meet every limit and goal as they
stand, so neither change was taken, and the layouts stay final-8 and
g1200-8. The repair's own
rounds have no switch among the OpenROAD options that the flow uses, and
moving hold repair ahead of the clock tree stage's setup repair was not tried.
