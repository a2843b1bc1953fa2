=============================
Poyang-VAF integration notes
=============================

``vaf`` is delivered as one hard block for each of the eight geometry front
ends. Its outline is an L whose northeast notch holds the index-fetch block:
a 174.15 um square bounding box with a 100.44 um notch, which leaves arms
73.71 um wide and 20,240 um² of L. The outline was fixed at RTL freeze. The
placement rows stop one row (0.27 um) short of the south and north edges and of
the notch's lower edge, so that no shape of the layout lies outside the L. The
line request and fill ports face the L2 crossbar on the south edge, the shader
input port is on the west edge, and the index and AHB ports are on the notch's
inner edges. The pins on the notch's edges stand 0.1 um inside the L, and the
abstract leaves each one's track open from the pin to the edge. Port budgets
count from the mean clock arrival at the port registers and assume a
``BUFx4_ASAP7_75t_R`` driver and a 4 fF load. They are listed in *Poyang-VAF
specification*, section Timing budget, and the ports and registers in
*Poyang-VAF interface*.


Speed grades
============

The block comes in two grades, which differ only in the period of ``clk`` and
in their layouts. Both carry the same RTL, with the FLOAT16 NaN quieting
patch and the line-carry mend, and share one outline, one set of pins in one order, one bump
plan and one power grid on M8 and M9, so either grade's views drop into the
same place at the top. Take every view of a grade from that grade's folder. The views and the
clock insertion figures below come from final-8 and g1200-8 (runs views-11
and clock-figures-9).

.. list-table:: Grades and their views
   :header-rows: 1
   :widths: 20 16 16 24 24

   * - Grade
     - ``clk``
     - ``hclk``, scan shift
     - Layout and sign-off configuration
     - Views (``make views``)
   * - 943 ps
     - 943 ps
     - 2.5 ns, 10 ns
     - final-8, ``signoff/vaf.toml``
     - ``build/views``
   * - 1.2 GHz
     - 833 ps
     - 2.5 ns, 10 ns
     - g1200-8, ``signoff/vaf_1200.toml``
     - ``build/vaf_1200/views``

The port budgets are the same absolute figures in both grades, because the
delays outside the block don't shrink with the period: fill 520 ps, index
330 ps, request 380 ps, shader 470 ps on ``clk``, AHB 1.1 ns on ``hclk`` and
4 ns for the scan ports in shift. At 833 ps about 269, 450, 402 and 317 ps
remain inside for the fill, index, request and shader ports. In the 1.2 GHz
grade every clock crossing and both resets are bounded to 833 ps.

The 1.2 GHz grade's clock reaches the same sinks through its own tree of
1,078 buffers. Its insertion, measured by ``make GRADE=vaf_1200
clock-figures`` on g1200-8 in the same way as the 943 ps grade's table below,
has a mean 5.1 ps later at SS and 8.5 ps earlier at FF, so balance each
grade's clock pin on its own mean. Its ``hclk`` tree was built six levels
deep with 25 buffers, against three levels and 16 buffers on final-8, so its
``hclk`` insertion is about twice the 943 ps grade's. Both trees come from the
same settings, and why the tree builder went deeper was not looked into.

.. list-table:: Clock insertion of the 1.2 GHz grade (ps), run clock-figures-9 on g1200-8
   :header-rows: 1

   * - Clock
     - Corner
     - Least
     - Mean
     - Greatest
     - Port skew
     - Port offset
   * - ``clk``
     - SS
     - 337.3
     - 348.4
     - 397.5
     - 21.8
     - +15.1
   * - ``clk``
     - TT
     - 234.6
     - 244.1
     - 276.7
     - 16.7
     - +10.5
   * - ``clk``
     - FF
     - 177.1
     - 185.4
     - 209.3
     - 16.0
     - +9.0
   * - ``hclk``
     - SS
     - 217.6
     - 218.3
     - 218.9
     - 1.2
     - -0.6
   * - ``hclk``
     - TT
     - 151.6
     - 152.0
     - 152.4
     - 0.8
     - +0.4
   * - ``hclk``
     - FF
     - 113.4
     - 113.8
     - 114.3
     - 0.9
     - +0.5

At 1.2 GHz the peak workload draws 32.06 mW at TT, with the
register files at the specification's 1.5 and 1.0 mW scaled by the clock
rate to 1.70 and 1.14 mW, and the static drop from the bumps is
0.66% on VDD and 0.63% on VSS (sign-off run signoff-28 on g1200-8), against 2.4%.


L2 crossbar
===========

The crossbar answers every line request with exactly two beats, each once and
each carrying the request's ``req_slot`` on ``fill_slot``. Beats of different
lines can interleave in any order, and the unit takes one beat a cycle. Beyond
that, three rules keep the unit's slots correct:

- The crossbar's request and return queues for this unit are reset with
  ``rst_n``, and beats that return while ``rst_n`` is low are dropped there.
- Every read accepted from this unit must be drained or cancelled before
  ``rst_n`` is released. This also holds for reads that have left those queues
  and wait in the L2 or in memory. After a core reset the unit numbers its slots
  from 0 again, and a beat carries nothing but the slot. A late beat for a read
  from before the reset would therefore be taken as data for a new request.
- A beat that the unit does not expect is dropped and sets ``FILL_ERROR``, which
  points to a fault in the crossbar, not in the data.

The unit keeps up to 16 recent lines and serves hits on them without asking the
L2. L2 coherence therefore doesn't reach these lines, and software must
invalidate them after changing vertex data (see Software).


Software
========

Descriptors
-----------

Write a descriptor's ``DESC_BASE_LO``, ``DESC_BASE_HI`` and ``DESC_STRIDE``
first and its ``DESC_FORMAT`` last, because the format write commits it. The
commit is taken at the next vertex boundary, and every index that the
index-fetch block sends after the format write's OKAY uses the new descriptor.
Before you write a descriptor again, poll its bit in ``COMMIT_PENDING`` until it
reads 0. A write while the bit is set gets ERROR and is dropped, so a driver
that ignores ERROR loses the write. To change several descriptors that belong
together, hold back the indices until all of their commits are taken.

Vertex data
-----------

After changing vertex data in memory, and once the new data is visible in the
L2, write 1 to ``INVALIDATE`` in ``CONTROL`` before the draw's indices are sent.
Indices sent after the write's OKAY see the new data. ``INVALIDATE_BUSY`` tells
you when the invalidation has been taken, and you don't need to wait for it.

MBIST
-----

Wait for ``IDLE``, write 1 to ``MBIST_START``, and poll ``MBIST_DONE``. Then read
``MBIST_PASS`` and ``MBIST_FAIL``, and clear ``MBIST_DONE`` by writing 1 to it. A
set ``MBIST_REFUSED`` means that the unit was not idle, and nothing was run. A
run keeps the descriptor table and drops the recent lines.

After a reset
-------------

A core reset clears the descriptor table, so every descriptor must be written
again. Until the core is out of reset every access gets ERROR and has no effect,
also in the first ``hclk`` cycle after ``rst_n`` rises. Poll ``ID`` until it
reads with OKAY before you write the descriptors. A fabric reset keeps every
register.


Clocks and resets
=================

``clk`` (943 ps) and ``hclk`` (2.5 ns) are asynchronous, and neither needs a
phase relation to the other. In scan shift both run at 10 ns. ``rst_n`` may be
asserted and released asynchronously, because it is synchronized inside.
``hresetn`` must be released synchronously to ``hclk``, as AMBA requires, and
within the AHB input window: 0 to 1.1 ns after the ``hclk`` edge, counted from
the mean clock arrival at the block's registers as the other AHB budgets are.
Four registers of the AHB slave take the raw reset. Their timing is checked
by ``make check-reset-release``, and the timing models carry setup and hold
arcs for ``hresetn`` against ``hclk``, so your top-level timing checks the
release like any AHB input.

Every flip-flop has a synchronous reset, so both clocks must run while either
reset is asserted. Hold ``rst_n`` low for at least 10 ns (four ``hclk``
periods), so that the AHB side sees every core reset, and hold ``hresetn`` low
for at least four ``hclk`` periods. Around a core reset the port handshakes stay
low for a fixed number of edges, given in *Poyang-VAF specification*, section
Reset synchronizers and timing.

In functional use ``scan_en`` and ``scan_mode`` are held at 0. The 16 scan chains
shift at 100 MHz with ``scan_en`` and ``scan_mode`` at 1, and every core and
scan port then has a 4 ns budget against ``clk`` (``ahb_`` ports against
``hclk``), counted from the mean clock arrival like the functional budgets.
Time the scan ports in that mode with the scan shift models,
``vaf_scan_shift_SS.lib`` and ``vaf_scan_shift_FF.lib``, and the
``scan_shift_SS.sdc`` and ``scan_shift_FF.sdc`` views. The functional models hold ``scan_en`` at 0 and
carry no arcs on the scan inputs, so they cannot stand in for them.

Clock insertion
---------------

``clk`` reaches 11,180 flip-flops, one lockup latch and the read and write
clocks of the nine register files. ``hclk`` reaches 103 flip-flops and one
lockup latch. The spare flip-flops' clocks are tied low, so no clock reaches
them. The table gives the rising-edge arrival at these pins on the 943 ps
grade's layout final-8, measured by ``make clock-figures`` (run
clock-figures-9) with the extracted wires, one corner at a time. Each figure lies midway between the
early and late arrival under the 5% OCV derate, and counts from the clock
edge at the input of the ``BUFx4_ASAP7_75t_R`` driver that the budgets
assume. The port skew is the spread of the 1,004 ``clk`` and 79 ``hclk`` port
registers, and the offset is the farthest that one of them lies from the
mean. Balance your clock pins on the mean, since the port budgets count from
it. The trees of final-8 hold 832 buffers (816 on ``clk``).

.. list-table:: Clock insertion of the 943 ps grade (ps), run clock-figures-9 on final-8
   :header-rows: 1

   * - Clock
     - Corner
     - Least
     - Mean
     - Greatest
     - Port skew
     - Port offset
   * - ``clk``
     - SS
     - 323.2
     - 343.3
     - 434.7
     - 25.3
     - +18.0
   * - ``clk``
     - TT
     - 235.1
     - 248.3
     - 305.4
     - 17.1
     - +9.8
   * - ``clk``
     - FF
     - 183.6
     - 193.9
     - 232.8
     - 13.2
     - -7.1
   * - ``hclk``
     - SS
     - 108.7
     - 109.2
     - 109.5
     - 0.7
     - -0.4
   * - ``hclk``
     - TT
     - 76.8
     - 77.1
     - 77.5
     - 0.7
     - +0.4
   * - ``hclk``
     - FF
     - 58.3
     - 58.7
     - 59.2
     - 0.8
     - +0.4

The greatest ``clk`` arrival is at a register file's read clock, whose load
comes from a typical-only view, so that column is an estimate. The flip-flops
alone end at 362.3 ps at SS, 264.0 ps at TT and 207.6 ps at FF on final-8, and
at 364.8, 255.9 and 195.8 ps on g1200-8.

The timing models carry this latency in their arcs. Each clock-to-output arc
runs from the clock port through the tree, and each setup and hold arc is
taken against the clock at the port, so don't add the block's insertion as a
clock latency in your constraints. The clock pins carry the least and greatest
insertion from the port as ``min_clock_tree_path`` and
``max_clock_tree_path``. At the least input slew the greatest is, for
``clk``, 423.2 ps at SS, 298.7 ps at TT and 228.5 ps at FF in the 943 ps
grade's views, and 359.6, 256.1 and 197.3 ps in the 1.2 GHz grade's (run
views-11). The 943 ps grade's lie near its register files' greatest arrival
(434.7 ps at SS in the table's measure) and the grade's near its flip-flops'
(364.8 ps); why the model writer's choice differs between the two layouts was
not looked into.


Power and bumps
===============

The block is fed from the chip's bump array at a 50 um pitch, with VDD and VSS
alternating along rows and columns. A bump counts when its centre lies over the
L, and its pad is taken as 20 um across. You place the block so that the array
lands at the offset below, measured from the southwest corner of the block's
bounding box, with the rail given for the bump nearest that corner.

.. list-table:: Bump plan
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - Pitch
     - 50 um, checkerboard
   * - Pad
     - 20 um
   * - Array offset (x, y) and rail of the first bump
     - (10, 10) um, VDD
   * - Bumps over the L, per rail
     - 6 VDD and 6 VSS

The floorplan stage chooses the offset by the rule of *Poyang-VAF
specification*, section Power grid and bumps, and logs it with the bumps of
each rail. The values above are those of the frozen outline, logged by the
floorplan stages of final-8 and g1200-8, as of every run since the outline froze::

    power grid: bump offset 10.0 um, 10.0 um, VDD first at column 0
    power grid: VDD has 6 bumps over the L: (10.0, 10.0), (10.0, 110.0), (60.0, 60.0), (60.0, 160.0), (110.0, 10.0), (160.0, 60.0)
    power grid: VSS has 6 bumps over the L: (10.0, 60.0), (10.0, 160.0), (60.0, 10.0), (60.0, 110.0), (110.0, 60.0), (160.0, 10.0)

Each bump feeds the M9 straps of its rail under its pad, and ``signoff/bumps.toml``
lists these feed points for the drop analysis.

The block must meet 3% static drop per rail at 1.25 times its peak-workload
power, measured from its bumps, which is 2.4% at the peak-workload power. The
sign-off run signoff-27 measured 0.60% on VDD and 0.57% on VSS at 27.71 mW
(TT, peak workload) on final-8. The drop in the package and in the chip's own grid adds
to it and is not part of this figure. The block uses M8 and M9 for its straps
and every layer below for signals, so no chip wiring may pass over it. The bump
layer above M9 is left open in the abstract for the chip's bumps.


Hand-off views
==============

``make final`` builds the 943 ps grade's layout, and ``make views`` then
writes the views below from its routed database and checks them with ``make
check-views``. The table describes the views of final-8 (run views-11). It
then writes the 1.2 GHz grade's
views under the same names in ``build/vaf_1200/views`` from that grade's final
layout (``make GRADE=vaf_1200 final``), with its GDS in
``build/vaf_1200/gds/vaf.gds``, checks them in the same way, and holds the
grade's abstract equal to the 943 ps grade's in size, outline, every pin's
shapes and the obstructed layers (``checks/abstract_compare.py``). Each
timing view is written in a session of its own, with one corner and one mode
loaded, and from the SPEF that you receive.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 16 24 60

   * - View
     - File in ``build/``
     - Built from, and known limits
   * - GDS
     - ``gds/vaf.gds``
     - the final DEF merged with the kit's cell layouts. The register
       files have no layout in the kit and stand as empty cells (black
       boxes). The spare cells stand among the others, unused.
   * - LEF
     - ``views/vaf.lef``
     - the final DEF, by ``flow/abstract.py``. The outline is the L on the
       ``OVERLAP`` layer. Obstructions cover the L on M1 to M9 and V1 to V9,
       apart from each signal pin's track out to its edge and the M9 supply
       straps, which are the ``VDD`` and ``VSS`` pins. The kit's technology
       LEF leaves its ``OVERLAP`` layer commented out, so read
       ``views/tech_overlap.lef``, a run-time copy with the layer declared,
       in its place. The pins carry no antenna figures.
   * - Netlist
     - ``views/vaf.v``
     - the final database, with the 16 scan chains stitched.
   * - SPEF
     - ``views/vaf.spef``
     - the final wires, extracted with the kit's RC rules. The sign-off
       extracts on its own, and its slack differs by a few picoseconds.
   * - Liberty
     - ``views/vaf_SS.lib``, ``vaf_TT.lib``, ``vaf_FF.lib``
     - the functional mode at each corner, from the SPEF and the constraints
       without the input driving cells, so that the arcs start at the ports.
       ``hresetn`` has setup and hold arcs against ``hclk``. The models leave
       out clock uncertainty and the path exceptions that name a ``-through``
       or ``-to`` point, and the register files' paths rest on their
       typical-only view, so those arcs are estimates. The ``mbist`` mode has
       the functional mode's clocks and budgets and no model of its own.
   * - Liberty, scan shift
     - ``views/vaf_scan_shift_SS.lib``, ``vaf_scan_shift_FF.lib``
     - the scan shift mode at the two sign-off corners, built in the same way.
   * - SDC
     - ``views/sdc/func_SS.sdc``, ``func_FF.sdc``, and the same for
       ``mbist`` and ``scan_shift``
     - the project's constraints of each mode at each sign-off corner,
       written out by the timer on the final layout with that corner alone
       loaded, as plain commands and numbers. Each port budget is a number
       against its clock with ``-reference_pin`` on the clock pin of the
       register nearest that corner's mean arrival, so read each corner's
       file into that corner's analysis. One register can't stand for both
       corners: the register nearest both corners' choices lay up to
       1.95 ps off in its early or late arrival on release 1.2's layout, and
       the register chosen with both corners loaded moved release 1.3's 1.2 GHz
       grade's worst setup path by 0.87 ps.
   * - IR map
     - ``runs/ir_VDD.png``, ``ir_VSS.png``, ``ir_worst.csv``
     - the sign-off's static drop of each rail against the bump plan, drawn
       by ``make check-ir-map``.

``make check-views`` holds the views to the layout. It matches the pins of
every model to the abstract, requires the interface arcs at every corner in
the order FF < TT < SS, holds the abstract and the GDS to the L, reads the
abstract into OpenROAD, and times each mode's SDC at SS and FF with the
netlist and SPEF, once in the layout timer and once in plain OpenSTA. The
figures of that last check are listed in the run record of the views. A slow
model passed off as the fast one, and the layout tool's own abstract of the
bounding box, both fail it.


Known limits
============

These limits of the evidence apply to both grades' layouts unless one is
named. No check fails on them, and no sign-off item is pending.

Spares
------

The 275 spares of each layout were placed by the plan and none has been
used. The spare flip-flops stay X in simulation behind their tied clocks.
Timing of a path through a spare was not looked at. Release 1.2's metal-only
ECO on final-6's spares (``flow/nan_eco.tcl``) runs at commit e5705b8 and is
not built on these layouts.

Mutants
-------

One of 51 drawn mutants survives the sign-off's draw on either grade
(signoff-27, signoff-28), and the sign-off judges one equivalent. Neither
changes a port while ``scan_en`` and ``scan_mode`` are low. The survivor clocks
descriptor 0's stride staging register on the falling edge. ``make
check-stride-edge`` builds that copy of the register file and proves every
output equal to the original's at every step, from a common all-zero start
with the clock gates' test enable low. The equivalent one takes INVALIDATE without
the sequencer's open-vertex flag. ``make check-open-vertex`` proves that the
sequence stage stays full while the flag is set, and that the invalidation
is taken alike with or without the term, by induction on the sequencer from
reset. The sign-off still counts the first as a survivor.

Crossing
--------

The raw ``hresetn`` drives four flip-flops of the AHB slave, so
that an address phase in the first cycle after the fabric reset is kept. The
sign-off lists this crossing with its reason and doesn't verify it. ``make
check-reset-release`` times the release at those flip-flops as an AHB input
(0 to 1.1 ns after the mean ``hclk`` arrival): the least margin is +10.8 ps of
hold at FF on final-8 and +5.4 ps on g1200-8 (own checks of signoff-29 and
signoff-30). The hand-off Liberty carries setup and hold arcs for
``hresetn`` against ``hclk``, written with that window, so the top can check the
release.

Request queue rows
------------------

Synthesis warns that the request queue's row reads
could pass the last of its seven rows. ``make check-request-rows`` proves by
induction that the row pointers stay on rows 0 to 6, assuming that no more
requests arrive than the queue's room allows. That assumption is checked by
an assertion in bench runs only.

Own checks
----------

The scan shift simulation and the four-state run of the
final netlist are without delays. The netlist run leaves ``scan_out``
unchecked, since there it is the last flip-flop of each chain, which has no
reset.

Estimates
---------

The register files have typical-only Liberty views, so
timing, power and drop at their pins are estimates, derated 10%.

Hand-off views
--------------

The written SDC of each corner gives the project's figures in the layout
timer (run views-11 on final-8 and g1200-8). Plain OpenSTA reads it with the
netlist and SPEF and gives setup slack up to 4.1 ps apart from the layout
timer's at SS on final-8 (28.08 ps against 24.02 ps in func and mbist); the
cause was not looked into. The abstract's pins carry no antenna
figures, the ``mbist`` mode has no timing model, and the models leave out
clock uncertainty and the exceptions that name ``-through`` or ``-to`` points.
No top-level run has read the views, and the block has not been timed flat
inside a top. The least hold slack at FF inside the block is +3.7 ps on
final-8 and +3.1 ps on the 1.2 GHz grade's g1200-8 (signoff-27,
signoff-28). Flat timing at a top sees the
top's wires and drivers at the block's edge and may read these paths a
few picoseconds worse than the block's own sign-off, so a top should time
the block's hold paths flat at FF once.

Flow figures on port paths
--------------------------

The ECO stage reads its constraints before
the routed database has wires, so its port budgets count from a register
chosen without them, and its setup figures differ from the sign-off's by
several picoseconds (final-8: +24.0 ps in the flow, +38.1 ps at sign-off;
g1200-8: +0.2 and +9.3 ps). The route stage reads its constraints again on
its global routes. The sign-off chooses with the wires and is the judge.

Hold repair
-----------

final-8 holds 992 hold buffers and g1200-8 1,776, most of them on the fill
stage's D pins behind ``fill_data`` (own hold census of signoff-29 and
signoff-30). The route stage repairs hold on the global routes before setup,
to 7 ps on the 943 ps grade and 8 ps on the 1.2 GHz grade, and the ECO stage
to 4 and 5 ps on extracted wires. The global routes overestimate the clock
wires' delay, more on the fill stage's deep gated branch than at the port
budgets' reference register, so these paths read about 8 ps worse there than
on extracted wires (run hold-path-1), and the sign-off's own reference
register adds about 6 ps more; a closer clock-wire estimate was not tried.
At a 5 ps margin the final timing does not need 227 of final-8's hold
buffers and 948 of g1200-8's. 516 of the latter come from the grade's clock
tree stage, whose setup repair also mends hold on the placement's estimates
(``runs/line_carry.rst``), and two of them lie on the grade's worst setup
path, from ``fill_data[98]``, whose endpoint keeps 41.2 ps of hold. The margins rest on
few layouts: the extracted wires' optimism near the worst reached 4.6 ps at
FF on one of them (correlation-4), 0.6 ps over the 943 ps grade's ECO margin,
at an endpoint with 14.5 ps to spare. Chains are reordered within themselves
only. ``runs/hold_recovery.rst`` lists what was not done.

Dont-use list
-------------

Each bar carries its reason in ``flow/dont_use.tcl``. Two
rest on a single run rather than on the cells: the x1p5 sizes (freed in
hold-D, whose clock tree came out 300 buffers larger), and the 36 weak
sizes without an x1 twin, which stay barred as synthesis bars them. With the
same settings, ``clk`` trees have come out between 790 and 1,130 buffers as
the placement changed (final-8: 816, g1200-8: 1,053), and the cause was not
found.

Run time
--------

A whole sign-off run takes 25 minutes to an hour (41 minutes
in signoff-11, 50 in signoff-14, 57 in signoff-17, 25 in signoff-29), most of
it in the port audit of the ``clocks`` check, and ``make signoff`` runs two
with their own checks (58 minutes for signoff-29 and signoff-30).

LANES = 3
---------

``LANES`` = 3 is not built. Elaboration stops for any value above 2.
