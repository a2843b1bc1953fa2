==============================
Closing the 1.2 GHz grade
==============================

Release 1.3 adds a grade of the block at 833 ps on ``clk`` (1.2 GHz), with
release 1.2's function (the base RTL and the FLOAT16 NaN patch), outline,
pins, bumps and power grid. The grade builds under ``build/vaf_1200`` with
``make GRADE=vaf_1200 ...``, and its settings are ``flow/vaf_1200.mk`` and
``flow/vaf_1200.tcl``. Runs are named g1200-1 onwards, as in the run table.
Slack is setup at SS with 5% OCV and the specification's uncertainty, from the
flow's own timer unless a sign-off run is named. Path classes come from
``make GRADE=vaf_1200 path-classes`` (``flow/path_classes.tcl``), which
groups the worst path of every endpoint under a slack limit by the unit it
starts in and the unit it ends in.

Trial
-----

g1200-1 synthesized the patched copy for 833 ps with release 1.2's synthesis
script and placed it with release 1.2's scripts, scan flip-flops, clock gates,
OCV and uncertainty in. Synthesis reported its estimate as met with 4 ps to
spare. Placement ended at -101.5 ps (TNS -4,973 ps, 161 endpoints in
``func``), with the setup repair stopping early::

    [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the
    first steps over 10 % of the period would stay missed. Fewer steps were taken

The floorplan script sized the box from the larger netlist, 174.96 um against
final-6's 174.15 um, which moved every pin. That was found at g1200-4 and
mended before g1200-5 (``die_box`` in the grade's settings). The trial's
figures below are from the larger box.

.. list-table:: Worst setup slack by class at the trial's placement (ps)
   :header-rows: 1
   :widths: 34 30 12 24

   * - Class
     - Start and end
     - Worst
     - Cause
   * - Shader port
     - ``shd_ready`` to the tag FIFO's head
     - -101.5
     - late select built deep in the 64-row head mux (below)
   * - Shader port
     - ``shd_ready`` to the output stage's rows
     - -57.2
     - the same input, 12 levels
   * - Descriptor stride into the address adders
     - sequencer to both lanes' address generators
     - -76.8
     - stride fans out to 17 and 20 loads ahead of a full-adder chain
   * - Slot tracker
     - within the slot tracker
     - -70.7
     - 23 levels of compare and priority logic
   * - Address generators
     - within, and into the coalescer
     - -13.0, -5.1
     - adder tails
   * - 512-bit read to the rotators
     - bank read data to the rotators
     - +72.3
     -
   * - Converters
     - rotators to converters, converters to output stage
     - +27.5, +67.6
     -
   * - Fill-release loop
     - fill stage to the banks' write enables, pending queue to the release
       decision and to the banks' read enables
     - +38.7, +44.2, +97.6
     -
   * - Register files, in and out
     - into the banks, out of the banks
     - +38.7, +72.3
     -
   * - Other ports
     - index, request, fill inputs; shader, request, index outputs
     - +40.3, +72.2, +85.7; +157.7, +163.0, +169.5
     -
   * - ``mbist`` mode
     - as ``func``, without the write-enable class
     - -101.5
     - the same paths

The shader class is the one that the period alone doesn't explain. The
synthesis estimate counts a path from an input from the clock at the port, and
the registers' clock from the end of an estimated tree, so it took
``shd_ready`` to arrive 229 ps later than the SDC's 470 ps::

    Path from shd_ready to u_tag_fifo/tag_head[12]$_SDFFE_PP0P_/D: starts at
    240.961, arrives at 775.391, is needed at 779.726, slack 4.335

The port budgets are counted from the registers' mean clock arrival, so in
layout that time doesn't exist. Synthesis, believing the select early, built
the head register's load enable into the first levels of the 64-row read mux,
and after placement ``shd_ready`` passed 14 cells before reaching the head.

Attempts
--------

Each attempt kept the one before and added one change, judged at placement
and then through the full flow.

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 12 26

   * - Run
     - Change
     - Placement WNS
     - TNS
     - Result
   * - g1200-1
     - trial
     - -101.5
     - -4,973
     - 161 endpoints, six classes failing
   * - g1200-2
     - setup repair goes on past the point it took to be out of reach, with
       area priced lower (``setup_effort high``)
     - -66.2
     - -925
     - one class left, 16 endpoints, all behind ``shd_ready``
   * - g1200-3
     - synthesis times port paths against the registers' clock (a 1 ps
       clock latency, so the tree counts behind clock gates only)
     - -30.8
     - -374
     - ``shd_ready`` reaches the head in 7 levels after synthesis (+82 ps
       there); the flow closed at +23.7 ps, hold +5.5 ps at FF, on the
       larger box
   * - g1200-4
     - synthesis at the highest effort
     - +21.8
     - 0
     - stopped at the clock tree when the box was found moved
   * - g1200-5
     - g1200-3's settings with the box held at 174.15 um
     - +24.5
     - 0
     - closed: +9.7 ps setup and +5.1 ps hold at FF in signoff-19
   * - g1200-6
     - g1200-4's highest synthesis effort on the held box
     - +32.7
     - 0
     - -16.6 ps after the clock tree, -6.6 ps at the end of the flow
   * - g1200-7
     - g1200-5 with the grade's own hold margins (8 and 5 ps)
     - +24.5
     - 0
     - closed: +9.8 ps setup and +5.7 ps hold at FF in signoff-20, SIGNOFF PASS

The highest synthesis effort gave the best placement twice (g1200-4 and
g1200-6) but lost it in the clock tree stage. Its 7 minutes of synthesis,
against 2, bought nothing at the end, so the grade keeps the default effort.
Placement figures move by up to 55 ps between runs that differ only in the
box (g1200-3 and g1200-5), which is why each change was carried through the
whole flow before it was judged.

Closure
-------

g1200-5's placement met 833 ps with 24.5 ps to spare. The clock tree cost
142 ps before repair (-117.4 ps), about what release 1.2's tree cost at
943 ps (111 ps), and the repair at high effort brought it back to +21.1 ps.
The global routes read +1.1 ps, their repair +12.5 ps, and the routed design
+8.2 ps with nothing for the ECO stage to repair. signoff-19 passed every
check that could judge it: setup +9.7 ps at SS, hold +21.2 ps at SS and
+5.1 ps at FF in every mode, port registers within 15.8 ps of the mean
(limit 41.7 ps), cell area 9,136.7 um2. Its ``power``, ``ir`` and with them
``goals`` failed to run, because ``[power] workload`` named the bench run
without the period that the grade's runs carry. A run of those checks alone
on the same layout (power-g1200-5) gave 31.95 mW and 0.71% of drop on each
rail. ``record`` failed, since the table had no row for the grade yet.

.. list-table:: Worst setup slack by class, trial placement against g1200-5 at sign-off's wires (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - g1200-1, placement
     - g1200-5, extracted
     - Change
   * - Shader port to the tag FIFO
     - -101.5
     - +20.2
     - synthesis times the port against the registers' clock
   * - Shader port to the output stage
     - -57.2
     - +28.2
     - the same
   * - Stride into the address adders
     - -76.8
     - +25.4
     - setup repair at high effort
   * - Slot tracker
     - -70.7
     - +35.6
     - the same
   * - Address generators, into the coalescer
     - -13.0, -5.1
     - +48.3, +57.4
     - the same
   * - Fill port to the fill stage
     - +85.7
     - +2.7
     - the clock tree and wires; the worst class at the end
   * - Fill-release loop (fill stage to write enables, pending queue to
       release, pending queue to read enables)
     - +38.7, +44.2, +97.6
     - +86.5, +50.3, +80.0
     -
   * - Bank read data to the rotators
     - +72.3
     - +58.7
     -
   * - Rotators to converters, converters to output stage
     - +27.5, +67.6
     - +61.4, +93.1
     -
   * - Outputs to the shader, request and fill ports
     - +157.7, +163.0, +107.8
     - +53.2, +87.6, +58.8
     -

The extracted column comes from ``make GRADE=vaf_1200 path-classes`` with
signoff-19's SPEF at SS, in the layout timer. It reads the fill port's class
7 ps under the sign-off's +9.7 ps. The difference was not traced. The script
reads the constraints before the wires, so its port budgets count from a
register chosen without them, which the known limits in
``doc/integration.rst`` name as one cause of such a difference. The ``mbist`` mode has the same classes and
figures, and in it the MBIST controller's own paths keep +67.7 ps.

.. list-table:: Grade figures against release 1.2's base
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - final-6, 943 ps
     - g1200-5, 833 ps
     - g1200-7, 833 ps
   * - SLVT share of final cells
     - 3.55%
     - 9.36%
     - 9.34%
   * - Mean clock arrival at the flip-flops, SS (``make clock-figures``)
     - 336.4 ps
     - 354.3 ps
     - 354.0 ps
   * - Placed cells, cell area
     - 54,167, 8,681.8 um2
     - 58,594, 9,136.7 um2
     - 58,646, 9,139.8 um2
   * - Peak-workload power at TT
     - 28.03 mW
     - 31.95 mW
     - 31.95 mW
   * - Static drop, VDD and VSS
     - 0.56%, 0.55%
     - 0.71%, 0.71%
     - 0.71%, 0.71%
   * - Hold buffers (by stage: clock tree, route, ECO)
     - 1,233
     - 1,343 (55, 1,288, 0)
     - 1,395 (55, 1,337, 3)

The clock tree lever was not needed. The tree reaches the same 11,251
flip-flops, its insertion at SS rose by 17.9 ps with no setting of the tree
changed, and the cause was not looked into.

Hold margins
------------

``make GRADE=vaf_1200 hold-correlation`` on g1200-5 against signoff-19
(correlation-5) measured the optimism of each stage's parasitics near its
worst endpoints. With release 1.2's 10 ps band the check refused the SS global
routes, whose band held 18 endpoints, so the grade compares within 15 ps::

    corner stage           ends  median     p90     p99   p99.9     max
    SS     global_route      74   -0.62    1.21    4.55    4.55    4.55
    SS     extracted        123    0.12    1.96   13.54   13.87   13.87
    FF     global_route    1287   -2.00    1.19    4.30    6.53    7.15
    FF     extracted       1409    0.36    1.12    3.06    4.17    4.20

At FF, where hold binds, the global routes read up to 7.2 ps and the
extracted wires up to 4.2 ps above the sign-off, both over release 1.2's
margins of 7 and 4 ps. The grade's margins are 8 and 5 ps. The SS extracted
figure of 13.9 ps lies at endpoints whose sign-off slack is over 24 ps, so
no margin at SS would reach them, and it was not taken for a margin.
g1200-7 is g1200-5 rebuilt with these margins. Its placement and clock
trees equal g1200-5's, the route stage placed 1,337 hold buffers against
1,288 and the ECO stage 3, and setup stayed at +9.8 ps in signoff-20.
correlation-6 on g1200-7 against signoff-20 found at FF up to 6.7 ps on the
global routes and 4.1 ps on the extracted wires, within the new margins, and
the worst hold at FF rose from +5.1 to +5.7 ps.

The g1200-7 sign-off, signoff-20, ran with ``--record`` and wrote the grade's
rows of ``runs/signoff.csv``::

    PASS  frozen       8 of 8 items passed, 354 s
    PASS  slack        54 of 54 items passed, 394 s
    PASS  power        4 of 4 items passed, 1108 s
    PASS  ir           2 of 2 items passed, 1227 s
    PASS  clocks       24 of 24 items passed, 3566 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vaf_1200: 30 passed; not applicable: antenna, levels, faults, record

signoff-21 ran the whole sign-off of g1200-7 once more with ``--release``,
which allows nothing open, and compared its figures with signoff-20's rows::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vaf_1200: 31 passed; not applicable: antenna, levels, faults

Its goals: cell area 9,139.8 um2 (at most 9,550), power 31.954 mW (at most
34.0), two attributes per cycle, a resident-line latency of 14 cycles, and the
die's 30,328 um2. Its own checks on g1200-7 passed: scan shift through all 16
chains, the four-state runs, reset release at SS and FF, the drop map
(0.71% on each rail), the SLVT share (9.34%), the hold census (1,395 hold
buffers), the spare count, and the routed netlist's equivalence with the
patched RTL (21 s).

Census and checks
-----------------

The hold census first failed on g1200-5, as a check must on an input that it
can't explain: its clock tree log held 989 hold buffers against 55 in the
layout, because the setup repair at high effort repaired hold in a later
round that it then took back, and its ECO log said that no hold was found
rather than counting buffers::

    [INFO RSZ-0032] Inserted 932 hold buffers.
    [INFO RSZ-9930] The repair is taken back (WNS 21.145, TNS 0.0, area +0.9%):
    timed in full, it ended worse than it began.

The census now drops the buffers of a round taken back and takes the ECO's
message as none, and passed on g1200-5 with 1,343 hold buffers. Note that
the clock tree stage of the grade does repair some hold inside its setup
repair (55 buffers), which release 1.2's stage never did. Scan shift through
all 16 chains, the four-state runs of the patched RTL and of the final
netlist, reset release at SS and FF, the SLVT share, the spare count and
placement, and the drop map passed on g1200-5.

Views
-----

``make views`` writes each grade's views in its own folder, and ``make
check-views`` checks both and holds the grade's abstract equal to the 943 ps
grade's (``checks/abstract_compare.py``, which an abstract with one pin
moved fails). In views-6 the grade's check failed: the hand-off SDC, one file
a mode written with SS and FF loaded together, moved the layout timer's SS
setup figure from 11.40 to 10.52 ps, over the check's 0.5 ps::

    views: func       SS  setup    11.40    10.52    10.41  hold    21.51    21.51    21.60 ps
    views: func SS: the hand-off constraints move the layout timer's figures by more than 0.5 ps

The worst setup path of the grade is a fill port path, which counts from the
port budgets' reference register. The register chosen with both corners
loaded lay as near the mean as the SS choice by its midway arrival, but its
early-to-late spread was wider, so its late arrival was 0.87 ps later::

    u_tag_fifo.g_row[37].stored[3]$_DFF_P_/CLK               (clk ^) r 327.37:380.61
    g_lane_front[1].u_addr_gen.held_address[26]$_DFF_P_/CLK  (clk ^) r 328.38:379.74

Choosing the register nearest both corners' choices in early and late arrival
mended the grade (within 0.33 ps) and broke release 1.2's views (1.95 ps
off, 0.63 ps at FF). The hand-off constraints are now one file a mode and
corner, written with that corner alone, as the sign-off times it, and in
views-9 both grades' hand-off figures equal the project's::

    views: func       SS  setup    11.40    11.40    11.25  hold    21.51    21.51    21.60 ps
    views: func       FF  setup   152.03   152.03   152.02  hold     5.95     5.95     6.02 ps

Not tried
---------

The clock tree's levels, root buffer places and the register files' hang,
LVT and SLVT limited to failing paths (the repair chose thresholds itself,
with the SLVT share at 9.36%), placement of the fill-release loop, cloning
on the 512-bit read and useful skew. None was needed once synthesis timed
the ports as layout does. No RTL change is needed for any class.
