=====================================
Poyang-VAF 1.2 GHz grade: the plan
=====================================

This is the plan of release 1.3's second speed grade: the same function as
release 1.2 (the base RTL with the FLOAT16 NaN quieting patch) at 833 ps on
``clk``, on release 1.2's outline, pins, bumps and power grid. It was written
before the grade's scripts. The outcome is recorded in the run record of the
grade's closure (``runs/grade_1200.rst``).

Since the line-carry mend, which changed the RTL of both grades, two parts of
this plan no longer describe the build. The 943 ps grade is laid out from the
patched copy like the 1.2 GHz grade (final-8), and release 1.2's ECO
(``make nan-eco``) is not built. Both grades' ``[frozen]`` tables start from
``signoff/frozen_floorplan.def``, final-6's outline, rows, pins, macros and
power grid, instead of ``build/eco/final.def``. ``runs/line_carry.rst`` records
the change.

Grades and what they share
==========================

* The 943 ps grade is release 1.2 as shipped: ``make final`` and
  ``make nan-eco`` build its base and ECO layouts under the build root
  ``build`` (stage folders ``build/synth`` to ``build/eco``, then
  ``build/nan_eco``). Its RTL, patch, constraints and settings are not edited
  in what they build.
* The 1.2 GHz grade builds under its own root, ``build/vaf_1200``, with the same
  stage folders beneath it (``synth``, ``floorplan``, ``place``, ``cts``,
  ``route``, ``eco``, ``gds``, ``checks``). Every stage and every own check
  takes its folders from the make variable ``ROOT`` (default ``build``); no
  stage script or check names a stage folder of its own.
* The grade's settings are in one make settings file, ``flow/vaf_1200.mk``,
  which sets the root, the constraints folder, the design description, the RTL
  and a Tcl settings file (``flow/vaf_1200.tcl``) that the stages source after
  the shared ``flow/settings.tcl``. ``make GRADE=vaf_1200 TARGET`` runs any
  target of the flow with those settings.
* Shared by both grades: the stage scripts in ``flow/``, the synthesis
  script, the register files' run-time Liberty (``build/lib``), the patched
  copy (``build/patched``), the environment, derate and port budget
  constraints, the spare plan and the bumps.
* The grade's own: constraints ``constraints/vaf_1200/`` (``clk`` at 833 ps
  in ``func`` and ``mbist``, uncertainty 28 and 8 ps as in the 943 ps grade;
  crossings and resets bounded to 833 ps in every mode; ``scan_shift`` as in
  the 943 ps grade with those bounds), the design description
  ``build/vaf_1200/design.json`` written from the patched copy's with the
  clock at 0.833 ns and ``+period_ns=0.833`` on every bench run (so that the
  power workload runs at 1.2 GHz), and the sign-off configuration
  ``signoff/vaf_1200.toml`` with the grade's goals (cell area at most
  9,550 um2, power at most 34.0 mW).

Floorplan that stays
====================

The grade's floorplan stage runs the shared floorplan script on the grade's
netlist. The outline, macro places, pins, taps and grid come from settings
alone, so they are expected to equal release 1.2's. ``signoff/vaf_1200.toml``
holds this by a ``[frozen]`` table whose start is final-6's DEF
(``build/eco/final.def``) and which keeps ``ports``, ``pins``, ``pin_order``
and ``outline`` and the layers M8, M9, V7 and V8. Its ``[[rebuilt]]`` entry
compares the grade's bump file with the committed one. A change to the
macros or channels is made only where a report of the grade shows the cause,
and is then recorded with the drop map run again.

Levers, in order
================

1. Trial: synthesis of the patched copy at 833 ps and placement with the
   943 ps grade's scripts and floorplan. The worst paths at placement are
   sorted into classes (fill-release loop, paths into and out of the register
   files, each port interface, the 512-bit read to the rotators and the west
   edge, the converters, the ``mbist`` mode), each with its slack and cause.
2. Synthesis at the grade's period (the constraints give the period; the
   synthesis may use LVT and SLVT where timing asks, with its 35% refusal).
3. Threshold voltages on the failing paths only, by the repair's own choice
   among the allowed cells; the SLVT share and power are read after each run.
4. Clock tree: insertion at SS before and after (``make clock-figures``);
   fewer levels and the register files' hang on the leaves as levers.
5. Placement of the fill-release loop beside the banks, sizing and buffering
   of the 512-bit read, useful skew on internal registers within the port
   register rule.
6. No RTL change. A class that can't close by implementation is recorded with
   its report and the RTL change it would need.

Each lever is judged at placement or global route from the path reports. If
833 ps is missed after three different, well-founded attempts, the miss goes
into ``signoff/pending`` with the best figure and its cause.

Hold margins
============

The grade first uses release 1.2's margins (route 7 ps, ECO 4 ps), measures
its own optimism with ``make hold-correlation`` on its own layout and sign-off
run, and sets its margins in ``flow/vaf_1200.tcl`` from that.

Sign-off and CI
===============

* ``make signoff`` builds and signs off ``vaf``, ``vaf_eco`` and
  ``vaf_1200`` one after the other, each followed by the own checks on its
  own layout; ``SIGNOFF_ARGS=--record`` reaches the grade's run alone, so
  release 1.2's rows stay as recorded.
* CI adds the grade's synthesis and placement, its placed-design check in
  every mode, equivalence of its placed netlist with the patched RTL and the
  sign-off's early check on its placed database, run beside the 943 ps
  grade's flow.

After the review
================

The review of this plan (R1 to R18 in the design review) added the grade's
own checks on its own root with the port register limit at 5% of 833 ps,
views in a folder for each grade, the comparison of the grade's floorplan with
final-6 at the trial, and CI's time against release 1.2's.
