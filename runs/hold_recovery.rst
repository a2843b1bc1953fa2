=============================
Hold recovery for release 1.1
=============================

Release 1.0 (layout final-4) held 5,977 hold buffers, 479 um² of its
9,054.9 um² of cells and 0.95 mW of its 28.94 mW (``hold_repair.rst``).
Release 1.1 keeps the design, outline, floorplan, pins, power grid, RTL and
testbench, and changes only how and where the layout repairs hold. This
record gives the cause of each group of buffers, the margins and how they
were measured, the flow change, the runs that led to it (hold-A to hold-E,
each from the placement of the same synthesized netlist), and the figures
before and after. Runs hold-A to hold-E ran in build folders of their own
from the working tree of the flow change. A second correlation on hold-E's
layout raised the ECO's margin from 3 to 4 ps, and the release layout final-5
is the build of that flow from a clean clone (``release.rst``). The change
stands in the history as commits fb7ce0b (the hook and the census check in
``tools/``), 0d54e31 (the flow) and 4a177c6 (the hand-off constraints): the
commits on which runs hold-E to signoff-13 were made were not kept, and these
three hold the same files.

Causes
------

Each group of release 1.0's buffers, from census-2 and the stage logs:

- **Repair at the clock tree stage (3,465 buffers).** The stage repaired hold
  to 15 ps on placement estimates, before setup repair on the global routes,
  before the routed clock wires, and against a port-budget reference register
  chosen at that stage. Its +14.9 ps read -22.5 ps on the global routes of
  release 1.0, which then added 2,420 more. The estimates themselves are not
  the fault: on a finished layout they fit the sign-off about as well as the
  global routes do (see Margins). What moves between the stages is the
  netlist, the clock wires and the reference.
- **A 15 ps margin at every stage.** It was set by hand and stood on top of the
  8 ps uncertainty and the 5% OCV. The route stage's optimism against the
  sign-off near its worst endpoints is 6.5 ps at most (correlation-1).
- **Padding beyond the margin.** Unless told otherwise, the layout tool's
  hold repair also pads endpoints that already meet the margin
  (``tools/README.rst``, section Hold repair). In
  hold-C it put 2,151 buffers on the global routes and 530 in the ECO; the
  ECO's routed WNS was +3.1 ps, above its 3 ps margin, so all 530 were
  padding.
- **Barred hold buffers.** The platform's pattern ``*xp*`` bars
  ``HB1xp67`` to ``HB4xp67``, so every delay was built from ``BUFx2`` and
  ``BUFx4``, 3.6 of them at each ``u_fill_stage`` D pin behind ``fill_data``.
- **Scan links across leaves.** The placement stage stitches chains by
  location before the tree exists: 3,466 of the 11,336 links joined two
  registers on one leaf net. A link between leaves sees the spread of their
  arrivals and the derates below their common point. Without the restitch
  (hold-B) the scan SI pins took 1,476 buffers; with it (hold-A), 649.
- **Port paths, which remain.** The fill stage's ``beat_word`` registers
  behind ``fill_data`` sit below a clock gate two buffer levels deeper than
  the mean, and the input's minimum delay of 0 ps is counted from the
  reference register's early arrival while the capture clock is late, with no
  common path to credit. On the global routes of hold-A, with the
  constraints read before the wires, this read -50.2 ps at SS
  (``fill_data[282]``: reference register at 372.6 ps, capture clock at
  440.0 ps); on those of hold-C and final-5, with the constraints read on
  the wires, the worst endpoint read -58.7 ps. These budgets stay as the
  contract gives them. The paths keep about one hold buffer each on average,
  and more delay than the sign-off needs (see Before and after).

Margins
-------

``make hold-correlation`` (``flow/hold_correlation.tcl`` and
``checks/hold_correlation.py``) timed release 1.0's layout in every mode at
SS and FF under placement estimates, global routes and extracted wires, and
compared every endpoint's hold slack with signoff-7's figure for the same
endpoint (run correlation-1). The optimism is the stage's slack less the
sign-off's. The margin covers the largest optimism among the endpoints within
10 ps of the stage's worst, which are those that a repair leaves at its
margin, at either corner, rounded up to a whole picosecond. The derivation is
in the timing budget section of the specification. Excerpt::

    corner stage           ends  median     p90     p99   p99.9     max     min
    SS     global_route      82   -0.51    1.44    5.77    5.77    5.77   -8.12  near 47.9
    SS     extracted        102    0.28    1.23    1.88    2.06    2.06   -6.02  near 49.0
    FF     global_route    6567    0.05    1.68    4.04    5.45    6.48  -22.58  near 25.0
    FF     extracted       3824    0.56    1.21    1.87    2.25    2.71   -6.12  near 23.0
    hold correlation: margins (largest optimism near each stage's worst, either corner,
      up to a whole ps): placement 7.0 ps, global_route 7.0 ps, extracted 3.0 ps

Run correlation-2 repeated the measurement on hold-E's layout against that
run's own sign-off timing (signoff-E, checks slack, electrical and power
only). Near the worst it found up to 4.8 ps on the global routes and 3.65 ps
on extracted wires, the latter at a register-file pin
(``u_line_buffer.g_bank[7].u_bank.u_macro/waddr_in[4]``) with 9.6 ps of
sign-off slack::

    FF     global_route     223   -2.96    1.35    3.25    4.80    4.80  -16.78  near 10.1
    FF     extracted        379    0.21    1.13    2.04    3.65    3.65   -8.49  near 13.3
    hold correlation: margins (largest optimism near each stage's worst, either corner,
      up to a whole ps): placement 2.0 ps, global_route 5.0 ps, extracted 4.0 ps

The margins take the larger of the two measurements: 7 ps on the global
routes and 4 ps on extracted wires.

Run correlation-3 measured the release layout final-5 itself, against the
per-endpoint timing of the release run signoff-14. Near each stage's worst it
found no more than the margins cover::

    SS     global_route      26  -16.14  -12.78   -0.37   -0.37   -0.37  -22.51  near 25.0
    SS     extracted         35   -1.44    0.96    2.12    2.12    2.12   -6.39  near 31.7
    FF     global_route     261   -2.34    1.53    4.04    4.84    4.84  -16.78  near 10.7
    FF     extracted        498    0.21    1.12    2.04    3.65    3.65   -8.51  near 14.4
    hold correlation: margins (largest optimism near each stage's worst, either corner,
      up to a whole ps): placement 2.0 ps, global_route 5.0 ps, extracted 4.0 ps

Run correlation-4 measured release 1.2's base final-6 against signoff-17, in
the release run's build at 58c8c1e. On extracted wires it found 4.57 ps at FF
near the worst, 0.57 ps more than the ECO stage's 4 ps margin covers, at a
register file's address pin::

    SS     global_route      26  -10.76   -1.17    3.63    3.63    3.63  -24.14  near 26.5
    SS     extracted         46   -0.82    1.35    3.24    3.24    3.24  -10.34  near 31.9
    FF     global_route     508   -1.43    1.19    3.22    4.73    4.73  -16.44  near 12.6
    FF     extracted        564    0.40    1.06    1.64    4.57    4.57   -7.65  near 14.5: u_line_buffer.g_bank[7].u_bank.u_macro/waddr_in[4]
    hold correlation: margins (largest optimism near each stage's worst, either corner,
      up to a whole ps): placement 2.0 ps, global_route 5.0 ps, extracted 5.0 ps

That endpoint keeps 14.5 ps of hold in the flow, so the miss of the margin
cost nothing here, and the sign-off's worst hold at FF is +4.1 ps. The ECO
stage's margin was not raised to 5 ps in release 1.2, since a new margin
reruns the layout from the route stage on and the endpoint over it kept its
hold. A third layout now stands beside the two that set the margins.

Over all endpoints within 40 ps of the sign-off's worst, the largest optimism
is 15.6 ps on the global routes and 11.1 ps on extracted wires
(correlation-1), at endpoints that keep slack to spare. One endpoint in
hold-E went further than either correlation: the SI pin of
``u_regfile.g_descriptor[1].staged_base_low[17]``, repaired to 7 ps on the
global routes, read -9.3 ps once routed. The ECO's repair caught it (12
endpoints, 9 buffers in hold-E; 19 endpoints, 13 buffers at 4 ps in final-5).
The correlation was taken with the constraints read before the wires, as the
ECO stage reads them; the route stage now reads them again on its global
routes.

The flow change
---------------

Commits fb7ce0b and 0d54e31 put every fix above into one change:

- ``flow/cts.tcl`` repairs slew, load and setup only, and restitches the
  chains (``flow/scan_restitch.tcl``): each chain keeps its registers, length,
  lockup latches and both ends, and only the order inside each run of one
  clock changes, leaf net by leaf net, nearest register next. The chain
  listing moves to ``build/cts/scan_chains.txt``, and the scan shift check
  follows it.
- ``flow/route.tcl`` reads the constraints again on the global routes, and
  repairs hold to 7 ps; ``flow/eco.tcl`` repairs hold on extracted wires to
  4 ps (3 ps in hold-E). Both repair only endpoints under the margin,
  through the hook in ``tools/hold_repair.tcl``.
- ``flow/dont_use.tcl`` replaces the platform's pattern with a list in which
  each bar carries its reason, and frees ``HB1xp67`` to ``HB4xp67`` inside hold
  repair only.

The dont-use list
-----------------

``flow/dont_use_report.py`` reads the kit's RVT Liberty at SS and gives
each weak size's rise resistance beside its x1 twin. Excerpt::

    cell                             area     ps/fF     delay   x1 twin
    AOI21xp33_ASAP7_75t_R          0.0729     19.36     17.47   AOI21x1_ASAP7_75t_R   0.1166  6.83  12.04
    INVxp33_ASAP7_75t_R            0.0437     19.36     13.48   INVx1_ASAP7_75t_R     0.0437  6.51   9.94
    NAND2x1p5_ASAP7_75t_R          0.1166      4.22     10.36   NAND2x1_ASAP7_75t_R   0.0875  6.65  15.10
    NAND4xp75_ASAP7_75t_R          0.2041      3.39      9.74   (no x1 twin)
    HB1xp67_ASAP7_75t_R            0.0583     11.03     22.47
    HB4xp67_ASAP7_75t_R            0.1021     16.58     67.09
    BUFx2_ASAP7_75t_R              0.0729      3.68     24.41

.. table:: What the layout bars, and why

   ===================  ==========================================================================
   Pattern              Reason
   ===================  ==========================================================================
   ``DFFHQx4_*``,       no scan twin; every flip-flop is an ``SDFH`` after the scan swap
   ``DFFLQ*``,
   ``DFFASRHQN*``
   ``DHL*``, ``DLL*``   latches: only the scan stitch places latches, as lockups
   ``SDF*``             drive: freed in hold-A, placement upsized 555 scan flip-flops for setup
                        that release 1.0's placement met without them (+32.8 ps), for 10 um²
   ``*x1p*``            no drive, pin access or threshold reason: freed in hold-D, placement used
                        19 of them and took another path, and its tree came out with 1,116
                        buffers against 816 (+300 cells, cell area 8,846.9 um²); kept barred
                        on that one run's figures
   ``*xp*``             drive: the 21 with an x1 twin have 1.4 to 3.0 times its rise resistance,
                        and the flow never sizes down; the 36 without a twin stay barred as
                        synthesis bars them, with no report of their own (``NAND4xp75`` and
                        ``AOI31xp67`` drive as an x1 does)
   ``HB*xp67``          free inside hold repair only; elsewhere barred for drive (11 to 17 ps/fF)
   ===================  ==========================================================================

The threshold rule is the specification's SLVT share of at most 35%, which
the placement stage and ``make check-slvt`` enforce; no cell is barred for it.

Runs
----

Each run started from the same netlist; hold-C, hold-E and final-5 from a
placement equal to release 1.0's (51,657 cells). Hold buffers are counted
from the stage logs' ``RSZ-0032`` lines, cells and area (without taps, fill
and decap) from each final DEF, slack from the flow's ECO stage (setup at SS,
hold at FF, extracted wires).

.. list-table:: Runs of this work
   :header-rows: 1
   :widths: 10 34 8 8 8 8 8 8 8

   * - Run
     - Change against the one before
     - Clock buffers
     - Hold, tree stage
     - Hold, routes
     - Hold, ECO
     - Cells
     - Area (um²)
     - Setup, hold (ps)
   * - release 1.0
     - final-4
     - 844
     - 3,465
     - 2,420
     - 92
     - 58,531
     - 9,054.9
     - +30.2, +13.0
   * - hold-A
     - no hold repair in the tree stage; routes 5 ps, ECO 0 ps; hold buffers,
       scan flip-flops and x1p5 sizes free; chains restitched
     - 1,163
     - 49
     - 2,700
     - 29
     - 55,486
     - 8,834.3
     - +31.6, +7.4
   * - hold-B
     - hold-A without the restitch
     - 1,163
     - 46
     - 2,873
     - 338
     - 56,013
     - 8,876.8
     - +29.0, +8.0
   * - hold-C
     - hold-A with scan flip-flops and x1p5 barred, margins 7 and 3 ps,
       constraints read again on the global routes
     - 844
     - 35
     - 2,180
     - 530
     - 55,257
     - 8,768.3
     - +25.7, +11.0
   * - hold-D
     - hold-C with x1p5 free
     - 1,156
     - 36
     - 2,270
     - 521
     - 55,658
     - 8,846.9
     - +36.7, +10.4
   * - hold-E
     - hold-C with hold repair only under the margin
     - 844
     - 35
     - 1,078
     - 9
     - 53,634
     - 8,674.0
     - +26.0, +3.3

The tree stage's hold buffers of hold-A to hold-E come from its setup repair,
which mends the hold paths that it makes worse; the tree stage itself repairs
no hold. Hold-A and hold-B show the restitch: it took the scan SI buffers
from 1,476 to 649. Hold-B kept the ECO busier (338 buffers) after a routed
hold WNS of +6.8 ps. Hold-C showed the padding: 530 ECO buffers after a routed
WNS of +3.1 ps. Hold-D is the one run with x1p5 free. Hold-A, hold-B and
hold-D, whose placements differ from release 1.0's, each built a tree of
1,116 to 1,130 buffers, against 816 from release 1.0's placement; the cause
of that spread was not found.

Before and after
----------------

Release 1.0's column comes from census-2 and signoff-7 on final-4, release
1.1's from census-4 (``make hold-census`` on final-5 with signoff-10's power
table, run by hand after that run's own checks stopped on the census fault
fixed before signoff-11) and the whole sign-off on final-5 (signoff-10, whose
figures signoff-11 repeats; ``release.rst``). Flow figures are the worst over
every mode and both corners, as the stage logs print them.

.. list-table:: Release 1.0 (final-4) against release 1.1 (final-5)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells at placement end, final
     - 51,657, 58,531
     - 51,657, 53,638
   * - Clock, hold, repair and port buffers, logic
     - 844, 5,977, 3,357, 1,024, 47,329
     - 844, 1,126, 3,383, 1,024, 47,261
   * - Hold buffers by stage: tree, routes, ECO
     - 3,465, 2,420, 92
     - 35, 1,078, 13
   * - Hold buffers by cell (all RVT but a few)
     - 4,509 ``BUFx2``, 1,468 ``BUFx4``
     - 263 ``HB1xp67``, 331 ``HB2xp67``, 325 ``HB3xp67``, 146 ``HB4xp67``,
       44 ``BUFx4``, 17 ``BUFx2``
   * - Endpoints fed by hold buffers: D pins, scan SI pins, register-file pins
     - 1,018, 2,786, not counted
     - 856, 251, 20
   * - Hold buffers' area and share of cell area
     - 478.5 um², 5.3%
     - 88.5 um², 1.0%
   * - Hold buffers' power in the sign-off's table
     - 0.95 mW (signoff-7)
     - 0.18 mW (signoff-10)
   * - Cell area (sign-off)
     - 9,054.9 um²
     - 8,674.2 um² (-4.2%)
   * - Peak-workload power at TT (sign-off)
     - 28.94 mW
     - 28.12 mW
   * - Hold WNS: tree stage, global routes, after their repair, routed, final
     - +14.9 (repaired), -22.5, +15.0, +6.8, +13.0 ps
     - -39.9 (not repaired), -58.7, +7.0, -9.3, +4.4 ps
   * - Sign-off hold at FF and SS, setup at SS
     - +12.5, +38.3, +38.0 ps
     - +4.7, +23.1, +38.1 ps
   * - Flow setup WNS at the end
     - +30.2 ps
     - +26.0 ps
   * - SLVT share of cells
     - 6.95%
     - 6.79%
   * - Router violations: after detailed route, after the ECO
     - not recorded, 0
     - 15, 0

The census's own estimate of what the final timing does not need (783 of
1,126 buffers at a 0 ps margin) is taken on its own slacks, with the
constraints read before the wires. Signoff-10's per-endpoint slacks show the
same over-repair on the fill stage's port paths: its 512 ``beat_word`` D pins
keep 11.1 to 53.1 ps of hold at FF (median 29.2 ps) and 38.6 to 119.7 ps at
SS, where the route stage repaired to 7 ps. A path timed in the layout timer
with the sign-off's SS parasitics read before the constraints::

    312.84 ^ u_regfile.g_descriptor[6].base[34]$_SDFF_PP0_/CLK   (reference register)
    344.84 ^ input4956/Y (BUFx2_ASAP7_75t_R)
    417.64 ^ hold9162/Y (HB4xp67_ASAP7_75t_R)
    444.40 ^ hold9163/Y (HB1xp67_ASAP7_75t_R)
    470.29 ^ hold9420/Y (HB1xp67_ASAP7_75t_R)
    379.44 ^ u_fill_stage.beat_word[282]$_DFF_P_/CLK            (capture clock)
     95.69   slack (MET)

The three buffers add 125 ps where about 30 ps would do at SS. The route
stage's figures for these port paths are therefore well below the
sign-off's. Correlation-3 puts a number on it: at FF the 512 ``beat_word`` D
pins of final-5 read 1.0 to 42.0 ps of hold on the global routes (median
18.2 ps) and 4.9 to 46.7 ps on extracted wires (median 23.7 ps), where the
sign-off reads 11 ps and more (median 29 ps).

Run hold-path-1 (``make hold-path``, ``flow/hold_path.tcl``) took the worst
of them on the global routes, ``fill_data[289]`` into
``u_fill_stage.beat_word[289]``, apart at FF, with both clock paths
expanded. The data path reads the same under both parasitics (65.7 and 66.2
ps from the port to the D pin), so the difference lies in the clocks. The
global routes make every clock wire slower, the trunk most (the wire into
``clkbuf_1_0_0_clk`` 13.4 against 8.7 ps), so the later a register is
clocked, the more latency they add:

.. list-table:: ``fill_data[289]`` at FF in the layout timer, run hold-path-1 (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Global routes
     - Extracted wires
     - Difference
   * - Reference register's arrival (``u_regfile.access_address[3]``)
     - 184.8
     - 170.5
     - +14.3
   * - Capture clock at ``beat_word[289]`` (behind the fill stage's clock gate)
     - 233.5
     - 211.9
     - +21.6
   * - Hold slack
     - +1.0
     - +8.8
     - -7.8

The capture clock runs six buffer levels and a clock gate below the root,
two more than the reference register's leaf, so the global routes' excess
latency on the clock wires is larger at the capture side, and the port path's
hold reads 7.8 ps worse than on the extracted wires. The sign-off, which
chooses its reference register (``u_coalescer.high_next[60]``) on its own
extracted wires, reads +14.6 ps on the same path, another 5.8 ps. The
route stage's repair to 7 ps therefore left this path at about 21 ps at the
sign-off, and paths whose global-route figure was worse than this one's took
a further buffer each. The global-route margin, measured near the worst over
all endpoints, doesn't see this: a port path's error comes from the clock
wires' estimate, which is larger the further the capture register's branch
reaches beyond the reference register's. A route-stage estimate of the clock
wires closer to the extraction, or a margin by endpoint class, would remove
most of these buffers; neither was tried in this release.

Not done
--------

- The port paths behind ``fill_data`` keep about 800 of the 1,126 buffers,
  and at the sign-off they hold 11 ps and more of hold at FF (median 29 ps),
  so most of that delay is not needed. The route stage sees them worse
  because the global routes overestimate the clock wires' delay, more on the
  fill stage's deep gated branch than at the reference register (run
  hold-path-1, above); a closer estimate of the clock wires at that stage,
  or a margin by endpoint class, was not tried. A clock tree that gives the fill stage's
  gated branch an earlier arrival, within the 47.2 ps limit on port
  registers' skew, would also help; it was not tried.
- Chains were reordered within themselves, not across chains: 1,577 links of
  hold-E still join two leaves.
- The margins rest on two layouts, release 1.0's and hold-E's; final-5,
  measured after the release (correlation-3), lies within them, but a third
  layout was not built to test them.
- The spread of the tree between placements (816 against 1,116 to 1,130
  buffers) was seen and not explained.

Census bound seen to fail
-------------------------

Run census-7 ran ``make hold-census MAX_HOLD_BUFFERS=1000`` on final-5 in
signoff-14's build, at commit a686cbb, to see the census's bound fail once.
It counted the layout as before and stopped with exit 2::

    hold census: eco inserts 13 hold buffers, as the layout shows
    hold census: flow 4.40 ps at func_fast, sign-off 4.67 ps, -0.27 ps apart
    hold census: FAIL: the final layout holds 1126 hold buffers, over the release's 1000
