=============================
Poyang-VAF integration notes
=============================

``vaf`` is delivered as one hard block for each of the eight geometry front
ends. Its outline is an L whose northeast notch holds the index-fetch block. In
the first placement run the bounding box is 174.15 um square and the notch
100.44 um, which leaves arms 73.71 um wide. The outline is fixed at RTL freeze.
The line request and fill ports face the L2 crossbar on the south edge, the
shader input port is on the west edge, and the index and AHB ports are on the
notch's inner edges. Port budgets count from the mean clock arrival at the port
registers and assume a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load. They are
listed in *Poyang-VAF specification*, section Timing budget, and the ports and
registers in *Poyang-VAF interface*.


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
run at 100 MHz, with a 4 ns budget on every scan port.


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
     - (10, 10) um and VDD in the first placement run, final at RTL freeze
   * - Bumps over the L, per rail
     - 6 VDD and 6 VSS in the first placement run, final at RTL freeze

The flow's power-grid stage chooses the offset by the rule of
*Poyang-VAF specification*, section Power grid and bumps, and writes it with the
list of bumps per rail into the record of its run in ``runs/``. The two rows
above are taken again from that record once the outline is fixed at RTL freeze.

The block must meet 3% static drop per rail at 1.25 times its peak-workload
power, measured from its bumps. The early estimate of the first placement run
gave 2.08% on VDD and 1.99% on VSS against the 2.4% that sign-off allows at the
peak-workload power. The sign-off figure goes into *Poyang-VAF specification*,
section Figures from runs, from the record of the sign-off run. The drop in the
package and in the chip's own grid adds to it and is not part of this figure.
The block uses M8 and M9 for its straps and every layer below for signals, so no
chip wiring may pass over it.


Hand-off views
==============

``make views`` builds the views below from the final routed database.

.. list-table:: Views
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the layout merged with the kit's cells. The SRAM macros have no layout in
       the kit and stand as black boxes.
   * - LEF
     - the L outline, pins and obstructions
   * - Liberty
     - one timing model for each corner, each written in a session with that
       corner alone and from constraints without a driving cell
   * - Netlist
     - the final Verilog netlist with the scan chains stitched
   * - SPEF
     - the extracted parasitics
   * - SDC
     - one constraint file for each mode (``func``, ``scan_shift``,
       ``mbist``)
   * - IR map
     - the static drop of each rail against the bump plan, as a picture and a
       table of the worst points

The macros have a typical-only timing abstract, so timing near them in every
view is an estimate.
