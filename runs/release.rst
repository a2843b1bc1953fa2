=============
Release 1.0
=============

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
