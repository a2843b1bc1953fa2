========
Releases
========

Release 1.3
===========

Release 1.3 adds the 1.2 GHz grade (``grade_1200.rst``) beside release 1.2,
which stays the shipped 943 ps grade. Release 1.3 is the commit that adds
this record. It differs from a6abb65, on which the release run ran, only in
documents and run records, none of them read by the layout, the sign-off or
the views.

The release run
---------------

The release run checked a6abb65 from a clean clone, with an empty
``build/`` (a new folder) and the lock folder beside it, by ``make -j2
signoff SIGNOFF_ARGS=--record``. It rebuilt release 1.2's base and ECO and
the grade from synthesis to GDS, and ran the base's whole sign-off
(signoff-23) and its own checks with the hold census (census-13), the cone
(cone-3), the ECO's whole sign-off (signoff-24), its own checks
(census-14) and the ECO's equivalence, then the grade's whole sign-off with
``--record`` (signoff-25), its own checks (census-15) and the grade's
equivalence. It took 177.3 minutes (20:19:34 to 23:16:49 by the machine's
clock): 11.7 minutes for the three layouts side by side, 55.5 minutes for
signoff-23, 56.2 for signoff-24 and 47.7 for signoff-25, and the rest in
the own checks, the cone and the equivalence proofs.

- The three layouts equal the working build's (run repro-2): the final DEF
  and netlist of final-6, nan-eco-3 and g1200-7 byte for byte, nan-eco-3's
  spare map byte for byte, and the three GDS files equal as layouts
  (KLayout's layout comparison). The base's GDS file differs from the
  working build's only in the time stamps of its library and 283 structure
  records; the other two files were compared as layouts only.
- signoff-23 and signoff-24 compared their figures with release 1.2's rows
  (``PASS  record       19 of 19 items passed``) and gave release 1.2's
  figures to the last digit. Their rows were not re-recorded.
- signoff-25 wrote the grade's 17 rows of ``runs/signoff.csv``, and they came
  out equal to signoff-20's, so the committed file did not change.
- signoff-26, the grade's whole sign-off with ``--release`` on the same
  build (23:28:11 to 00:30:29, 62.3 minutes beside the views), allowed
  nothing open and compared the grade's figures with signoff-25's rows.
- ``make views`` on that build (views-10, 23:28:11 to 23:52:56, beside
  signoff-26) wrote both grades' views and passed ``make check-views`` on
  both, the grade's abstract equal to the 943 ps grade's (``abstract
  compare: PASS``). Its abstracts, Liberty views, parasitics and the hand-off
  constraints that were compared came out byte for byte the working build's
  (views-9).

``make clock-figures`` and ``make GRADE=vaf_1200 clock-figures`` on the
release run's build (clock-figures-8, after the views) gave the mean clock
arrival at the flip-flops at SS as 336.4 ps on final-6 and 354.0 ps on
g1200-7, the figures of clock-figures-5 and clock-figures-7.

Continuous integration
----------------------

``.ci/run`` from a clean clone of e5705b8, the release commit, with an empty
home and the lock folder beside it, passed in 16.7 minutes (00:37:28 to
00:54:07, ``ci: every step passed``, run ci-14), with the machine otherwise
idle, against release 1.2's 17.6 minutes.

Verdicts
--------

The base, signoff-23::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        54 of 54 items passed, 458 s
    PASS  equiv        6 of 6 items passed, 703 s
    PASS  gatesim      24 of 24 items passed, 1196 s
    PASS  power        4 of 4 items passed, 1346 s
    PASS  clocks       24 of 24 items passed, 3326 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vaf: 30 passed; not applicable: frozen, antenna, levels, faults
    hold census: 1233 hold buffers, within the release's 2500
    own checks: every check passed

The ECO, signoff-24, and the cone and equivalence around it::

    cone: PASS, exactly the 8 payload registers of mantissa bit 22 differ
    cone: a register that differs outside the change fails, as it must
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       10 of 10 items passed, 412 s
    PASS  slack        54 of 54 items passed, 415 s
    PASS  equiv        6 of 6 items passed, 477 s
    PASS  gatesim      24 of 24 items passed, 974 s
    PASS  power        4 of 4 items passed, 1227 s
    PASS  clocks       24 of 24 items passed, 3365 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vaf_eco: 31 passed; not applicable: antenna, levels, faults
    hold census: 1233 hold buffers, within the release's 2500
    own checks: every check passed
    equivalence: PASS: build/nan_eco/final.v is equivalent to the RTL (17 s)

The grade, signoff-25::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 331 s
    PASS  equiv        6 of 6 items passed, 364 s
    PASS  slack        54 of 54 items passed, 377 s
    PASS  gatesim      24 of 24 items passed, 899 s
    PASS  power        4 of 4 items passed, 1124 s
    PASS  clocks       24 of 24 items passed, 2860 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vaf_1200: 30 passed; not applicable: antenna, levels, faults, record
    slvt share: PASS, 9.34% SLVT, limit 35%
    hold census: 1395 hold buffers, within the release's 2500
    own checks: every check passed
    equivalence: PASS: build/vaf_1200/eco/final.v is equivalent to the RTL (24 s)

The grade with ``--release``, signoff-26::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 473 s
    PASS  slack        54 of 54 items passed, 505 s
    PASS  power        4 of 4 items passed, 1245 s
    PASS  clocks       24 of 24 items passed, 3718 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vaf_1200: 31 passed; not applicable: antenna, levels, faults

Figures
-------

The base gave setup +38.7 ps at SS, hold +22.1 ps at SS and +4.1 ps at FF,
8,681.8 um² of cells, 28.03 mW and 0.556% of drop; the ECO +38.7, +22.4 and
+4.3 ps, the same area, 28.05 mW and 0.556%. Their own checks gave 3.55%
SLVT, 0.56% (3.89 mV) and 0.55% (3.83 mV, ECO 3.84 mV) of drop in the drop
map, all 16 chains shifted, the fabric reset's release passing at SS and FF
and 1,233 hold buffers each: release 1.2's figures.

The grade gave setup +9.8 ps at SS in ``func`` and ``mbist`` and +595.3 ps
in ``scan_shift``, hold +20.7 ps at SS and +5.7 ps at FF, 9,139.8 um² of
58,646 cells (goal 9,550), 31.95 mW (goal 34.0), 0.71% (5.00 mV) and 0.71%
(4.97 mV) of drop, 9.34% SLVT, 1,395 hold buffers, a clock latency of 353.8 ps at
SS in the sign-off's figures and port registers within 15.3 ps of the mean
arrival, all 16 chains
shifted, and the fabric reset's release passing with +4.6 ps of hold at FF
at its least: g1200-7's figures (signoff-20).

Before the release run
----------------------

These runs were made on the working build or on clean clones before the
release run:

- repro-1 rebuilt release 1.2's base and ECO with release 1.3's scripts
  (every stage now takes its folders from a build root). final-6's DEF and
  netlist and nan-eco-3's DEF, netlist and spare map came out byte for byte
  equal to those of release 1.2's release run. The base's synthesis netlist
  was also equal byte for byte before the layout was rebuilt.
- signoff-22, the whole sign-off of ``vaf`` on the working build with
  release 1.3's scripts and the rebuilt final-6, passed and compared its
  figures with release 1.2's rows without re-recording them
  (``PASS  record       19 of 19 items passed``).
- The grade's whole sign-off on the working build, signoff-20 with
  ``--record``, and signoff-21 with ``--release``, which compared its
  figures with signoff-20's rows. Both passed (``grade_1200.rst``).
- ``.ci/run`` from a clean clone of 6941b4d, with an empty home and the lock
  folder beside it, passed in 14.2 minutes (16:33:46 to 16:47:58), against
  release 1.2's 17.6 minutes, while the machine also rebuilt a layout. Both
  grades' synthesis and placement ran side by side, then both grades'
  placed-design checks, placed-netlist equivalence (22 s each), early
  sign-off and floorplan check side by side. CI runs no bench of the grade;
  the grade's bench is the patched copy's at 833 ps, which the sign-off runs.
  A second run, from a clean clone of e1cb6d6 (the per-corner hand-off
  constraints and the census change in), passed in 25.1 minutes (18:01:18 to
  18:26:23) while the machine also ran the grade's ``--release`` sign-off
  with a load of about 20 on its 15 cores. The commits from e1cb6d6 to the
  release change only documents and run records.

Release 1.2
===========

Release 1.2 is commit 8a8363d. It differs from 0191fc0, on which the
sign-off ran, in the hand-off views' parasitics check, which only ``make
views`` reads, and in ``tools/README.rst``. Its base final-6 is release 1.1's flow with the spare
cells (``spares.rst``), and its layout nan-eco-3 is the FLOAT16 NaN ECO on
them (``nan_eco.rst``). The release run checked it from a clean clone of
0191fc0, with an empty ``build/`` and the lock folder beside it, by ``make
signoff SIGNOFF_ARGS=--record``, which rebuilt the base and the ECO, ran the
base's whole sign-off (signoff-17) and its own checks, the cone (cone-2), the
ECO's whole sign-off (signoff-18) and its own checks, and the ECO's
equivalence. It took 132.4 minutes (11:24:38 to 13:37:03 by the machine's clock):
about 12 minutes for the layouts from synthesis to both GDS files, 57 minutes
for signoff-17, and 58 minutes for signoff-18. Its final DEFs, netlists and
spare map equal those of the working build byte for byte.

``make views`` on that build first failed ``make check-views``: the
parasitics check of the views asked the timer for the net of each of the 133
unused spares' open outputs, which have none, and the timer's 133 warnings
counted as warnings on the hand-off constraints. Commit 8a8363d counts such
pins as unloaded, and ``make views`` at 8a8363d on the same build (views-5)
wrote every view from the ECO's layout and passed. 8a8363d changes only that
script and documents, none of them read by the sign-off or the layout.

Verdicts
--------

The base, signoff-17::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        54 of 54 items passed, 528 s
    PASS  power        4 of 4 items passed, 1339 s
    PASS  clocks       24 of 24 items passed, 3415 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vaf: 29 passed; not applicable: frozen, antenna, levels, faults, record
    hold census: 1233 hold buffers, within the release's 2500
    own checks: every check passed

Its goals::

    bench_attributes_per_cycle: 2 (at least 2)
    bench_max_resident_latency_cycles: 14 (at most 15)
    die_area_um2: 30328 (at most 30328)
    cell_area_um2: 8681.8 (at most 8780)
    power_mw: 28.034 (at most 28.5)

The ECO, signoff-18::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       10 of 10 items passed, 387 s
    PASS  equiv        6 of 6 items passed, 434 s
    PASS  rtl          6 of 6 items passed, 723 s
    PASS  gatesim      24 of 24 items passed, 1316 s
    PASS  power        4 of 4 items passed, 1356 s
    PASS  clocks       24 of 24 items passed, 3455 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vaf_eco: 30 passed; not applicable: antenna, levels, faults, record
    hold census: 1233 hold buffers, within the release's 2500
    own checks: every check passed
    equivalence: PASS: build/nan_eco/final.v is equivalent to the RTL (29 s)

Its lock check compared the same locked limits, bench and vectors at the
project's root. Its goals quote the base's and the ECO's own::

    cell_area_um2: 8681.8 (at most 8780)
    power_mw: 28.048 (at most 28.5)
    cells_added: 0 (at most 0)
    cells_removed: 0 (at most 0)
    cells_resized: 0 (at most 0)
    cells_moved: 0 (at most 0)
    nets_rerouted: 300 (at most 325)

and its frozen check held the base layers, ports, clock tree, pins, pin
order, outline and the layers M8, M9, V7 and V8 with 0 changes each. The
cone, cone-2, gave the same eight registers as cone-1::

    cone: PASS, exactly the 8 payload registers of mantissa bit 22 differ
    cone: a register that differs outside the change fails, as it must

The run recorded ``runs/signoff.csv`` for both names, so neither record check
had anything to compare (N/A). The committed file is that run's.

The own checks of the base gave 3.55% SLVT of 54,167 cells, 0.56% (3.89 mV)
and 0.55% (3.83 mV) of drop, all 16 chains shifted, the fabric reset's
release at +10.3 ps of hold at FF and +1,148.7 ps of setup at SS, the
census's 1,233 hold buffers (census-9) and the 275 spares in their groups.
On the ECO's layout, netlist and patched RTL the own checks gave the same
SLVT share, 0.56% (3.89 mV) and 0.55% (3.84 mV) of drop, all 16 chains
shifted through the ECO's netlist, the four-state runs of the patched RTL and
the ECO's netlist passing, the same reset release margins, the census's 1,233
hold buffers (census-10) and the 275 spares in their groups. The drop map in
``runs/`` (``ir_VDD.png``, ``ir_VSS.png``, ``ir_worst.csv``) is the ECO's.

Continuous integration
----------------------

``.ci/run`` from a clean clone of 8a8363d, with an empty home and the lock
folder beside it, installed its packages, ran ``make ci`` and passed in 17.6
minutes (13:38:35 to 13:56:11, ``ci: every step passed``), against release
1.1's 12.1 minutes. The ECO configuration's lock, design, bench, coverage and
mutants run beside the base's (``make ci-benches``), so the two together took
about 6 minutes of the 17.6. An earlier run from 3b7b025, made while the
machine ran a whole sign-off, took 25.2 minutes.


Release 1.1
===========

Release 1.1 is commit 4a177c6. Run signoff-14 checked it from a clean clone
of the repository, with an empty ``build/`` and the lock folder beside it, by
``make signoff SIGNOFF_ARGS=--record`` followed by ``make views``, and passed
as below. It took 68.3 minutes (06:36:40 to 07:44:59 by the machine's clock):
9.5 minutes for the layout from synthesis to the GDS, 50 minutes of
sign-off, most of it in the port audit of the ``clocks`` check, then the own
checks with the hold census, and the views with their checks. Its final
layout is final-5: the recorded ``runs/signoff.csv``, the drop map
(``runs/ir_VDD.png``, ``runs/ir_VSS.png``, ``runs/ir_worst.csv``) and every
figure below are those of the earlier runs of final-5 (signoff-10 to
signoff-13), to the last digit.

Signoff-10 to signoff-13 ran on commits that were not kept. Commits fb7ce0b,
0d54e31 and 4a177c6 hold the same flow, checks and constraints writer as
signoff-13's commit, split into the ``tools/`` change, the flow change and
the hand-off constraints.

Verdict
-------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        54 of 54 items passed, 451 s
    PASS  power        4 of 4 items passed, 1342 s
    PASS  clocks       24 of 24 items passed, 2986 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vaf: 29 passed; not applicable: frozen, antenna, levels, faults, record
    hold census: 1126 hold buffers, within the release's 2500
    hold census: PASS, summary in build/hold_census/summary.txt
    own checks: every check passed
    views: PASS, 622 inputs and hresetn with setup and hold arcs, and 368 outputs with clock-to-output ordered FF < TT < SS
    abstract check: PASS, build/views/vaf.lef follows the L
    abstract read: PASS
    views: PASS, the hand-off constraints give the project's figures in the layout timer within 0.5 ps, and read into the plain timer at every corner

The lock check compared the locked limits and the locked bench
(``tb/vaf_tb.sv``, ``tb/vaf_tb_pkg.sv``, ``tests/cases/convert_vectors.hex``).
The goals check quotes the three locked goals and release 1.1's two::

    bench_attributes_per_cycle: 2 (at least 2)
    bench_max_resident_latency_cycles: 14 (at most 15)
    die_area_um2: 30328 (at most 30328)
    cell_area_um2: 8674.2 (at most 8780)
    power_mw: 28.117 (at most 28.5)

The run recorded ``runs/signoff.csv``, so its record check had nothing to
compare (N/A); the committed file is that run's. Its main figures::

    cell_area_um2=8674.2 power_mw=28.117 setup_slack_ns=0.038079 hold_slack_ns=0.004672
    wire_length_um=4.8024e+05 timed_endpoints=71846

The own checks gave 6.79% SLVT of 53,638 cells, 0.57% (3.96 mV) and 0.55%
(3.83 mV) of drop, all 16 chains shifted, the fabric reset's release at
+10.2 ps of hold at FF and +1,148.5 ps of setup at SS, and the census's
1,126 hold buffers (census-6).

Release bars
------------

Run signoff-15, ``signoff run signoff/vaf.toml --release --out
build/signoff-release`` on signoff-14's build and its recorded
``runs/signoff.csv``, passed with release true and the record compared::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        54 of 54 items passed, 480 s
    PASS  power        4 of 4 items passed, 1152 s
    PASS  clocks       24 of 24 items passed, 2801 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vaf: 30 passed; not applicable: frozen, antenna, levels, faults

It took 46.9 minutes (07:46:12 to 08:33:05), and its ``report.json`` gives
release true.

Continuous integration
----------------------

``.ci/run`` from a clean clone of 9a83d3c, with an empty home and the lock
folder beside it, installed its packages, ran ``make ci`` and passed in 12.1
minutes (``ci: every step passed``).

Runs before it
--------------

Run signoff-10 was the same command on an earlier commit of the flow. It
built the same layout (the final DEF of signoff-11 is byte for byte
signoff-10's), and the sign-off gave SIGNOFF PASS with the same figures. Its
own checks then stopped in the hold census, on a quantile of a single scan
endpoint, and its ``make views`` failed ``make check-views``: the constraints
written at SS alone moved func and mbist setup at FF by 0.55 ps, over the 0.5
ps allowed. Both were fixed, and signoff-11 repeated the run from a clean
clone, and passed. Every hand-off view of signoff-11 equals the one that
``make views`` wrote on signoff-10's build after the fix: LEF, the five
Liberty models, netlist, SPEF and the SDC files. Signoff-12 ran
``--release`` on signoff-11's build and passed with the record compared.
Signoff-13 repeated signoff-11 after the layout scripts' padding option moved
into a hook in ``tools/`` and the constraints writer dropped an option that
plain OpenSTA lacks, and rebuilt signoff-11's final DEF and every hand-off
view byte for byte.

Release 1.0
===========


Release 1.0 is commit 3a863a4. Run signoff-8 checked it from a clean clone of
the repository, with an empty ``build/`` and the lock folder beside it, by
``make signoff`` followed by ``make views``. The two took 97.5 minutes in all:
20 minutes to rebuild the layout from synthesis, 67 minutes of sign-off
(most of it in the port audit of the ``clocks`` check), the own checks, and 10
minutes for the views and their checks.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        54 of 54 items passed, 598 s
    PASS  clocks       24 of 24 items passed, 4036 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vaf: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: every check passed
    views: PASS, 622 inputs and hresetn with setup and hold arcs, and 368 outputs with clock-to-output ordered FF < TT < SS
    abstract check: PASS, build/views/vaf.lef follows the L
    abstract read: PASS
    views: PASS, the hand-off constraints give the project's figures in the layout timer within 0.5 ps, and read into the plain timer at every corner

The goals check names the outline's goal beside the two bench goals::

    bench_attributes_per_cycle: 2 (at least 2)
    bench_max_resident_latency_cycles: 14 (at most 15)
    die_area_um2: 30328 (at most 30328)

Against the README
------------------

The rebuilt final DEF is byte for byte that of final-4, and the GDS differs
only in the dates of its records. Every figure of the sign-off's report
equals signoff-7's, which the README quotes, apart from the RTL simulation
time (6.5 s against 7.7 s). The own checks gave the README's figures again
(6.95% SLVT, 0.58% and 0.56% drop, all 16 chains shifted, reset release
+10.7 ps of hold at FF). Every hand-off view (LEF, the five Liberty models,
netlist, SPEF and the three SDC files) is byte for byte that of run views-2,
so the constraint check's table in the record of the hand-off views stands
for this run too.

.. table:: signoff-8 against the README

   ===============================  =====================  ==============
   Figure                           README (signoff-7)     signoff-8
   ===============================  =====================  ==============
   Setup at SS, func and mbist      +38.0 ps               +38.0 ps
   Hold at SS, FF                   +38.3 ps, +12.5 ps     same
   Port registers, ``clk``          20.2 ps                same
   Drop, VDD and VSS                0.58%, 0.56%           same
   Power at TT                      28.9 mW                same
   Attributes per cycle, latency    2.000, 14              same
   Die area (goal)                  30,328 um²             same
   ===============================  =====================  ==============

Release bars
------------

Run signoff-9, ``signoff run signoff/vaf.toml --release`` on the same build of
the clean clone, applied the release bars and passed in 64 minutes. Its
figures equal signoff-8's apart from the RTL simulation time (7.0 s)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        54 of 54 items passed, 549 s
    PASS  clocks       24 of 24 items passed, 3782 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vaf: 30 passed; not applicable: frozen, antenna, levels, faults

Not covered: the run is on the release commit's own layout and views, and no
top-level design has read the views. The drc deck ran on 65 of the die's 324
windows, as in every run.
