========================
Poyang-VAF specification
========================

The vertex attribute fetch unit (``vaf``) turns vertex indices from the
index-fetch block into FP32 attribute vectors for the shader input port. For
every index it walks the enabled entries of a 16-entry descriptor table,
computes one byte address per attribute and finds or requests the 128-byte line
that holds it. Once the line is in the 8 KB line buffer, the attribute is
extracted and converted. Lines return from the L2 crossbar out of order, while
attributes leave in index order.

The unit is one flat level in ASAP7 with top module ``vaf``. The core clock
``clk`` runs at 943 ps (1.06 GHz) and the AHB fabric clock ``hclk`` at 2.5 ns.
About 55,000 placed cells and nine SRAM macros fill an L-shaped outline. The
parameter ``LANES`` sets how many attributes the unit handles per cycle. It is
2, and only the values 1 and 2 are built, because a larger value stops
elaboration. At ``LANES`` = 2 the unit delivers two attributes per cycle on
resident lines without bank conflicts, which is one 8-attribute vertex every
four cycles. An attribute on a resident line reaches the shader port within 15
cycles of its index. ``LANES`` = 1 is not chosen, because the eighth attribute
of an 8-attribute vertex would transfer at edge 17.

The ports, the registers, the conversion rules and the outcome of every
collision that you can see at the ports are given in *Poyang-VAF interface*.
This document gives the design behind them.


Function
========

Sequencing and addresses
------------------------

The index queue holds two indices and accepts one per cycle. An index that
arrives at an empty unit goes straight through, so the sequencer register is
loaded at the edge after the index transfer. The sequencer walks the enabled
descriptors of one index in ascending order and issues up to ``LANES`` of them
per cycle as one pipeline entry. Lane 0 takes the lowest remaining descriptor,
and the last entry of a vertex carries a last flag. An index with no enabled
descriptor gives one entry with no valid lane and the last flag set, so it still
produces one shader transfer and the vertex tags stay in step.

The vertex tag is pushed into a 64-entry tag FIFO (flip-flops, owned by the
output stage) when the sequencer starts the vertex, and it is popped by the
shader transfer that carries the last flag. The sequencer stalls while the tag
FIFO is full.

Descriptor writes go to a staging copy of each descriptor. The write of a
descriptor's format word marks its commit pending. The sequencer copies every
pending descriptor into the committed table at one edge between vertices, when
no vertex is partly issued, so a vertex never sees half of an update. The type
and count of each read travel with it in the pending queue, so a commit never
changes a read that is already issued.

Each address generator computes base + index × stride + offset modulo 2^48.
The 32 × 16-bit product is compressed at edge 2 and the 48-bit address is
registered at edge 3.

Coalescing
----------

The coalescer keeps the 16 most recently requested lines, each as a valid bit,
a line address (address bits 47:7) and a slot. An attribute needs line L. If its
bytes cross a 128-byte boundary, it also needs line L + 1 (modulo 2^41), and it
then holds both slots. An entry therefore names up to ``LANES`` × 2 lines, which
are looked up in a fixed order: lane 0's first and second line, then lane 1's.
Identical lines within one entry are merged first, so a line never holds two
positions or two slots.

A hit takes the line's slot. A miss takes a free slot, is written at the oldest
position and queues one line request. Positions are replaced oldest first by a
4-bit pointer that advances by the number of new lines, and a hit doesn't change
the order. A new line can replace a position that the same entry hits. This is
safe because the entry raises that slot's count at the same edge.

Tags are compared at edge 4 and slots are allocated at edge 5, so an entry is
compared before the entry just ahead of it has written its new lines. The
allocate stage therefore checks each line against the lines that the entry
ahead inserted or replaced:

- A line that the entry ahead inserted takes that entry's new slot.
- A hit on a position that the entry ahead replaced becomes a miss, or takes the
  new slot if the line equals the inserted one.

With this rule the result equals a lookup of one entry after the other, which is
how the reference model works. The request queue has 8 entries, and the allocate
stage stalls unless the request queue has room for all misses of the entry and
enough slots are free.

Slot allocation
---------------

The 64 slots form eight classes by their number modulo 8, and only the class
decides the banks of a line. A 3-bit class pointer, 0 after a core reset, names
the class for the next miss, which takes a free slot of that class. If that
class has no free slot, the pointer steps by 3 until it reaches a class that has
one. After each miss the pointer is set to the class of the slot taken plus 3,
modulo 8. The misses of one entry are served in the lookup order above. Which
free slot of a class is taken is left to the implementation, except that from a
core reset, while no slot has been freed, it is the lowest-numbered one. Whether
a slot is free is judged on the state before the allocate edge, so an entry
never reuses a slot that its own misses push out of the recent lines.

Consecutive misses therefore differ by 3 modulo 8. Two lanes that read the same
offset of two lines missed together, the usual case for separate vertex
buffers, then read disjoint banks for reads of up to three words (see Line
buffer). Note that the lowest free slot alone would put such lines on adjacent
slots, and a 12-byte read in each lane would then share a bank at different
rows in every entry. Other layouts can still conflict, for example two 16-byte
streams whose offsets differ by 12 bytes, and the throughput limit applies to
layouts without conflicts. From a core reset, with no slot freed in between,
misses take slots 0, 3, 6, 1, 4, 7, 2, 5, 8, 11 and so on.

Slot life cycle
---------------

Each slot has an awaiting bit (requested, beats outstanding), two beat bits, an
in-recent bit and a 7-bit count of the queued entries that name it. An entry
counts once for each distinct slot it names. A slot is filled when both beat
bits are set, and it is free when its count is 0, it is not among the recent
lines and no fill is awaited.

.. list-table:: Slot events
   :header-rows: 1
   :widths: 30 20 50

   * - Event
     - Edge
     - Effect on the slot
   * - Miss allocates the slot
     - allocate (5)
     - awaiting set, beat bits cleared, in-recent set, count raised
   * - Hit on the slot
     - allocate (5)
     - count raised
   * - Accepted fill beat
     - F1
     - beat bit set, awaiting cleared with the second beat
   * - Line replaced or invalidated
     - allocate or invalidate
     - in-recent cleared
   * - Entry that names the slot completes
     - its last bank read
     - count lowered

A slot that leaves the recent lines is freed only after every lookup that saw it
has raised its count, because counts are raised at the allocate edge and the
forwarding rule turns a hit on a replaced position into a miss.

The fill port registers ``fill_*`` at the pins at the edge of the fill transfer
(F0). In the next cycle the beat is checked. It is accepted only if its slot
awaits data and that beat has not arrived. An accepted beat is written into all
eight banks at edge F1 (F0 + 1), and its beat bit is set at the same edge. Any
other beat writes nothing, changes no state and sets the sticky ``FILL_ERROR``
bit.

Release and bank reads
----------------------

Each cycle's reads form one entry of the in-order pending queue. The head is
released when every slot it names is filled and the output stage holds a
credit. There are six credits, one taken by each entry at its final release and
returned at its shader transfer, so a released head always reads the banks at
the next edge.

The fill-release loop runs from the registered beat bit through the filled
select of the head's slots and the release decision to the bank read rows and
the queue pointer update. It takes exactly one cycle, and it must not be
pipelined because it bounds throughput. A beat accepted at F1 can release the
head in the next cycle, and the banks capture the head's rows at F1 + 1. An
entry that waits only for that beat transfers on the shader port at the earliest
six edges after the beat's fill transfer.

Each read needs up to three 8-byte words (pieces). Word w of the read's line is
taken from the first slot for w ≤ 15 and as word w − 16 of the second slot
beyond that. Every piece maps to one bank and row (see Line buffer). Pieces
that need one bank at different rows are read in successive cycles, in a fixed
priority: lane 0's words in ascending order, then lane 1's. Pieces on one bank
and one row share the read. The rule covers the two halves of one
line-crossing attribute as well as the two lanes. The rotator keeps words
captured in earlier cycles, and the entry completes at the edge at which its
last pieces are captured. The counts of its slots fall at that edge.

A line-crossing attribute with first slot a and second slot b conflicts with
itself in two cases:

.. list-table:: Self-conflicts of a line-crossing attribute
   :header-rows: 1
   :widths: 25 40 35

   * - b − a modulo 8
     - Pieces on one bank
     - Attributes affected
   * - 7
     - word 15 of a and word 0 of b
     - every crossing attribute
   * - 6
     - word 14 of a and word 0 of b, or word 15 of a and word 1 of b
     - 12 and 16 bytes spread over three words

The queue control never reads a queue row at the edge it is written, and it
forwards an entry that is needed at that edge. A read and a write never meet on
one bank row, because a fill writes only a slot that awaits data and a read
touches only filled slots.

Extraction, conversion and output
---------------------------------

Every byte rotator picks its up to three words from the eight bank outputs,
keeping words captured in earlier cycles, shifts them by the offset's low three
bits and registers 16 bytes at edge 7. The format converter turns them into four
FP32 components in two stages (edges 8 and 9). The output stage is a FIFO of six
entries with registered ``shd_*`` outputs, and each entry gives exactly one
shader transfer.


Pipeline
========

Edges are counted from the index transfer (edge 0) on an idle unit with
resident lines.

.. list-table:: Pipeline and latency
   :header-rows: 1
   :widths: 15 20 65

   * - Edge
     - Stage
     - Work at the edge
   * - 0
     - index
     - ``idx_valid`` and ``idx_ready`` high, index and tag registered
   * - 1
     - sequence
     - first ``LANES`` enabled descriptors selected and registered
   * - 2
     - generate 1
     - index × stride partial products compressed
   * - 3
     - generate 2
     - base + product + offset registered as a 48-bit address
   * - 4
     - compare
     - line tags compared, hit vectors registered
   * - 5
     - allocate
     - forwarding, slots chosen, counts raised, entry registered (as the head
       when the queue is empty)
   * - 6
     - bank read
     - head released, banks capture the rows
   * - 7
     - rotate
     - words selected and shifted, 16 bytes registered beside the converter
   * - 8
     - convert 1
     - first conversion stage
   * - 9
     - convert 2
     - output register loaded
   * - 10
     - transfer
     - ``shd_valid`` and ``shd_ready`` high

The first attributes transfer at edge 10, and the eighth attribute of an
8-attribute vertex at edge 13, against the limit of 15. A vertex with all 16
descriptors enabled ends at edge 17, because its later attributes wait for the
lanes. Stalls of the front pipeline (queue full, no free slot, request queue
full) hold stages 1 to 5.


Memories
========

.. list-table:: Macros
   :header-rows: 1
   :widths: 25 22 13 40

   * - Instance
     - Macro
     - Words × bits
     - Use
   * - ``u_line_buffer`` banks 0 to 7
     - ``fakeregfile_128x64``
     - 128 × 64
     - line buffer, 64 slots of two rows
   * - ``u_pending_queue``
     - ``fakeregfile_64x64``
     - 64 × 64
     - pending queue, one entry a word

Both macros are 1R1W with separate read and write clocks, both tied to ``clk``,
and every macro sits behind a wrapper that also holds its MBIST multiplexers.
Their Liberty is a typical-only abstract (0.218 ns clock to data, 50 ps setup
and hold on every input), so every timing figure near a macro is an estimate.
The kit's abstract also gives about 5.7 mW per macro at 1.06 GHz. The run-time
copy of each macro's Liberty that the flow and sign-off read keeps the timing and
carries no power, so each macro counts only its fixed figure (see Power grid
and bumps). The kit has no usable simulation model. The project's own model
takes the LEF pin names, gives X on a read and a write of one row at one edge,
and holds bit 5 of row 3 at 1 in every instance when the simulation gets the
plusarg ``+mbist_stuck``.

Line buffer
-----------

Word w (0 to 15, 8 bytes) of the line in slot s is held in bank
(w + s) mod 8 at row {s, w[3]}, where s forms row bits 6:1. A fill beat k holds
words 8k to 8k + 7. It is rotated by s and written to all eight banks at row
{s, k} in one edge. Rotating by slot keeps two lanes that read the same offset of
different lines off the same banks, provided their slots are far enough apart,
which the slot allocation sees to. The 64-byte bank read feeds every byte
rotator.

Pending queue
-------------

The queue is the 64 × 64 macro plus a head register and prefetch registers.
Each lane l takes bits [l × 31 +: 31] of the word, the last flag is bit 62, and
bit 63 is 0. At ``LANES`` = 1 the second lane's field is 0.

.. list-table:: Read field of a queue entry (31 bits)
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - valid
     - 0
     - the lane holds a read
   * - slot_a
     - 6:1
     - slot of the first line
   * - slot_b
     - 12:7
     - slot of the second line
   * - cross
     - 13
     - the read crosses into the second line
   * - offset
     - 20:14
     - byte offset of the attribute in the first line
   * - type
     - 24:21
     - format type
   * - count
     - 26:25
     - components minus one
   * - attr
     - 30:27
     - descriptor number


Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 20 15 25 40

   * - Clock
     - Port
     - Period
     - Setup / hold uncertainty
   * - core
     - ``clk``
     - 943 ps (1.06 GHz)
     - 28 ps / 8 ps
   * - AHB fabric
     - ``hclk``
     - 2.5 ns (400 MHz)
     - 75 ps / 8 ps
   * - both, in scan shift
     - ``clk``, ``hclk``
     - 10 ns (100 MHz)
     - as above

``clk`` and ``hclk`` are asynchronous. The descriptor table, the control and
status registers and the MBIST controller live in the core domain, and only the
AHB slave runs on ``hclk``.

Register crossing
-----------------

The AHB side captures the address phase into holding registers and runs a
four-phase request and acknowledge handshake with the core side through
two-flop synchronizers (``vaf_sync``). The address, write data and read data are
held in registers without reset while the request is up. Each side starts a new
cycle only after it has seen the other side's signal low. After a reset of its
own, a side first waits to see the other side's signal low, and it never acts on
the level that its synchronizer held before. This keeps a request raised before
a core reset from being performed after it, and an acknowledge raised before a
fabric reset from being taken for a new access.

The data phase holds ``ahb_hreadyout`` low until the core acknowledges, which
gives OKAY with the read data, or until the AHB side sees the core in reset,
which gives a two-cycle ERROR response. Crossing paths are bounded with
``set_max_delay -ignore_clock_latency`` at one core period (0.943 ns) and cut for
hold with ``set_false_path -hold``. They are never cut by clock groups.

Reset synchronizers and timing
------------------------------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Each passes
through a two-flop synchronizer for both assertion and release, and every
flip-flop has a synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous one. The internal resets are active high (``rst`` and ``hrst``).
In the core, the synchronizer output s2 is registered once more as s3, and

- ``rst`` is loaded with the inverse of s3,
- the port enable is loaded with s2 and s3 and not ``rst``.

``idx_ready``, ``fill_ready``, ``req_valid`` and ``shd_valid`` are gated by the
port enable, after their register or folded into it, so that they go low one
edge before the logic behind them enters reset and come back one edge after it
leaves. Let k
be the first ``clk`` edge at which the synchronizer samples ``rst_n`` low and m
the first edge at which it samples it high again.

.. list-table:: Core reset timing
   :header-rows: 1
   :widths: 55 45

   * - Signal
     - Edges
   * - Port enable low
     - after edge k + 2 until after edge m + 4
   * - ``idx_ready``, ``fill_ready``, ``req_valid``, ``shd_valid`` sampled low
     - every edge from k + 3 to m + 4
   * - Core logic in reset (``rst`` high)
     - edges k + 4 to m + 3
   * - First edge at which a port can transfer
     - m + 5

The same chain on ``hclk`` gives ``hrst``, which is high at the ``hclk`` edges
k + 4 to m + 3 of a ``hresetn`` pulse. ``ahb_hreadyout`` is high, with OKAY,
after every ``hclk`` edge at which ``hresetn`` is sampled low. The flag that
captures an address phase is cleared only while the raw ``hresetn`` is sampled
low. The first address phase after ``hresetn`` rises is therefore captured even
though ``hrst`` is still high, its data phase keeps ``ahb_hreadyout`` low until
``hrst`` is low, and then the access is performed.

Reset of one domain alone
-------------------------

A core reset alone clears the descriptor table, the staging copies and pending
commits, the slots, all queues, the recent lines, the MBIST state and the sticky
status bits. The line buffer and queue macros keep their contents, which no slot
names afterwards. The AHB side answers every access with ERROR while it sees the
core in reset, and it sees the core in reset from at most four ``hclk`` periods
after ``rst`` rises until at most four ``hclk`` periods after ``rst`` falls. The
L2 crossbar's request and return queues for this unit are reset with ``rst_n``,
and every read accepted from this unit must be drained or cancelled before
``rst_n`` is released (*Poyang-VAF integration notes*, section L2 crossbar).

A fabric reset alone leaves the core running with its registers intact. An
access whose request was raised before the reset is performed by the core with
its own address and data, and no access is ever performed with an address or
data that the master did not issue.


Modes
=====

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 28 25 32

   * - Mode
     - Constraints
     - Clocks
     - Case analysis
   * - ``func``
     - ``constraints/func.sdc``
     - ``clk`` 943 ps, ``hclk`` 2.5 ns
     - ``scan_en`` 0, ``scan_mode`` 0, MBIST select 0
   * - ``scan_shift``
     - ``constraints/scan_shift.sdc``
     - ``clk`` and ``hclk`` 10 ns
     - ``scan_en`` 1, ``scan_mode`` 1
   * - ``mbist``
     - ``constraints/mbist.sdc``
     - ``clk`` 943 ps, ``hclk`` 2.5 ns
     - ``scan_en`` 0, ``scan_mode`` 0, MBIST select 1

The MBIST select is held by case analysis in ``func`` and ``mbist`` and is never
timed as it changes. The controller therefore raises it two idle cycles before
the first macro access and drops it two idle cycles after the last. Scan ports
are cut by false paths in ``func`` and ``mbist``.


Test
====

Scan
----

The block has full scan with 16 chains, balanced to within one flip-flop.
Flip-flops are swapped to scan flip-flops after the floorplan and stitched by
location after global placement. A chain that passes from one clock to the other
gets a lockup latch, and no chain ends on the first stage of a synchronizer.
Clock gates are the kit's ICG cells behind the ``vaf_clock_gate`` wrapper, and
their test enable is ``scan_en`` or ``scan_mode``. Clock gates serve the wide
data registers (fill data, descriptor storage, line tags, tag FIFO, output FIFO
and prefetch data). A register with reset on a gated clock has its reset in the
enable.

MBIST
-----

An MBIST controller in the core domain runs March C- (10 operations a row) on
all nine macros in parallel over 128 rows with an all-ones write mask. The queue
macro takes rows 0 to 63 within the same sweep. The controller is started and
read through AHB registers. A run starts only when the unit is idle, and
``idx_ready`` is low while it runs. At its end every slot is freed and the
recent lines are invalidated, so no pattern data is ever returned as a line.
The testbench must show the run passing on the final netlist and, with the
planted stuck bit, flagging every macro.


Floorplan
=========

The outline is an L, a square bounding box less its northeast third, where the
index-fetch block sits. Utilization is counted as cells and macros over the area
of the L, not of the box. Every edge lies on the 0.27 um row grid and thus on the
0.054 um site grid.

.. list-table:: Outline derivation
   :header-rows: 1
   :widths: 35 20 45

   * - Quantity
     - Value
     - Derivation
   * - Standard cells
     - 7,150 um²
     - about 55,000 placed cells at about 0.13 um², scan flip-flops and hold
       buffers included
   * - Macros
     - 2,481 um²
     - 8 × 8.36 × 33.6 um plus 8.36 × 28.0 um
   * - Area of the L needed
     - 18,522 um²
     - 9,631 um² at 52% utilization
   * - Bounding box
     - 166.59 × 166.59 um
     - side √(1.5 × 18,522) = 166.7 um, rounded to 617 rows
   * - Notch
     - 96.12 × 96.12 um
     - side / √3, rounded to 356 rows (33.3% of the box)
   * - Arm width
     - 70.47 um
     - 261 rows
   * - Area of the L
     - 18,513 um²
     - 166.59² − 96.12²
   * - Utilization
     - 52.0%
     - 9,631 / 18,513

These sizes rest on the size estimate below. You re-derive them from the first
synthesis and placement, and the final outline is fixed at RTL freeze.

The eight banks (8.36 × 33.6 um) stand upright in one row along the south edge.
They are mirrored in pairs (MY and R0) so that the pins of each pair face one
channel between them. Four pairs with an 18 um channel each take
4 × (2 × 8.36 + 18) = 138.9 um of the 166.6 um edge. A channel row of 18 um is
long enough for taps, which a row under 14 um beside a macro does not get, and
the taps of every channel row are placed by script. Each bank's 64 fill bits
enter on the south edge at its channel. The rotators sit above the western
banks, and the converters and output stage north of them against the west edge,
where the shader port is. The coalescer, tracker and queue macro sit above the
eastern banks, close to the line request pins. The sequencer and address
generators sit at the inside corner of the L beside the index pins, and the AHB
slave and register file in the upper part of the west arm beside the AHB pins.
Macro, pin and region placement are scripts that find objects by query.

.. list-table:: Pins by edge at ``LANES`` = 2
   :header-rows: 1
   :widths: 30 35 10 12 13

   * - Edge
     - Interfaces
     - Pins
     - Length
     - Mean pitch
   * - South
     - line request, fill return
     - 570
     - 166.6 um
     - 0.29 um
   * - West
     - shader input
     - 285
     - 166.6 um
     - 0.58 um
   * - Notch, lower inner edge
     - index input
     - 50
     - 96.1 um
     - 1.9 um
   * - Notch, left inner edge
     - AHB, ``hclk``, ``hresetn``
     - 88
     - 96.1 um
     - 1.1 um
   * - West arm, north edge
     - ``clk``, ``rst_n``, scan
     - 36
     - 70.5 um
     - 2.0 um

Signal routing uses M1 to M7, and M8 and M9 carry power only.


Clocking
========

``clk`` drives one tree for the registers, and the macros' clock pins hang on
that tree rather than on a tree of their own. Port registers sit at the pins,
and the tree is balanced so that their clock arrives within 5% of the period
(or 30 ps) of the mean arrival, which is what every port budget counts from
(``at_mean_arrival``). ``hclk`` drives the AHB slave alone. Every synchronizer is
an instance of ``vaf_sync``, and no clock is generated or divided inside the
block.


Power grid and bumps
====================

Supply comes from the chip's bump array at a 50 um pitch, with VDD and VSS
alternating along rows and columns. A bump counts when its centre lies over the
L, and it feeds only the strap segments under its pad that lie within the L. The
pad is taken as 20 um across. The grid runs from the M1 rails up to M7, and M8
and M9 carry power only. Because a checkerboard alternates rails along each
column, M9 runs in VDD and VSS pairs under every bump column.

The array's offset from the block's origin (the southwest corner) is chosen so
that each rail has at least four bumps and each arm holds bumps of both rails.
The L covers 18,513 / 2,500 = 7.4 pitch cells, so the offset matters. With the
same offset o in x and y:

.. list-table:: Bumps over the L
   :header-rows: 1
   :widths: 25 15 15 45

   * - Offset o
     - Bumps
     - Per rail
     - Pads
   * - 0 to 16.59 um
     - 12
     - 6
     - four columns and rows, two of each rail in each arm. At o = 8.3 um
       every outer pad has 18.3 of its 20 um over the L.
   * - 16.59 to 20.47 um
     - 8
     - 4
     - three columns and rows, every pad fully over the L
   * - 20.47 to 50 um
     - 5
     - 2 or 3
     - fails the rule

The power-grid stage chooses the offset with the early drop estimate, and the
integration notes carry the figure.

The limit is 3% static drop per rail at 1.25 times the peak-workload power.
Static drop is linear in current, so sign-off holds the drop at the measured
peak-workload power to 2.4% (16.8 mV of 0.7 V at the typical corner). The block
is one level, so it keeps the whole limit. Each line-buffer bank counts 1.5 mW
and the queue macro 1.0 mW, 13.0 mW in all. The peak workload is a stream in
which every attribute misses, fills arrive every cycle with random data and every
lane converts. The testbench run ``test=workload`` marks its bounds for the power
window. The grid that first meets the limit stays in place for every later run.


Timing budget
=============

Every stage is sized for 943 ps at SS, 0.63 V, 100 C. Taking 28 ps of
uncertainty and a 5% OCV derate (about 47 ps) leaves about 860 ps for clock to
output, logic and setup. Hold is met at SS and FF with 8 ps of uncertainty.

.. list-table:: Port budgets and the time left inside
   :header-rows: 1
   :widths: 28 18 18 36

   * - Interface
     - Budget
     - Clock
     - Time left inside, after uncertainty and 5% OCV
   * - Fill return (``fill_*``)
     - 520 ps
     - ``clk``
     - about 370 ps, so the first fill stage sits at the pins in the channels
   * - Index input (``idx_*``)
     - 330 ps
     - ``clk``
     - about 550 ps
   * - Line request (``req_*``)
     - 380 ps
     - ``clk``
     - about 510 ps
   * - Shader input (``shd_*``)
     - 470 ps
     - ``clk``
     - about 420 ps
   * - AHB (``ahb_*``)
     - 1.1 ns
     - ``hclk``
     - about 1.26 ns
   * - Scan ports
     - 4 ns
     - 10 ns in ``scan_shift``
     - about 5.6 ns

Each budget binds both directions of its interface. Ports are driven by
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF, and the minimum input delay is 0 ps.
Paths into a macro have about 810 ps after its 50 ps setup, and paths out of it
about 640 ps after its 0.218 ns clock to data. These two figures rest on the
typical-only abstract and are estimates. Every macro input also needs 50 ps of
hold, which hold buffers supply.

No more than 35% of cells may be SLVT. The block is flat, so the check of flat
timing across a hierarchy does not apply to it.


Size
====

.. list-table:: Cells at ``LANES`` = 2 (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells
   * - AHB slave, handshake, register file with descriptor table and staging
     - 5,500
   * - Index queue and sequencer
     - 2,500
   * - Address generators (2)
     - 8,000
   * - Coalescer
     - 6,500
   * - Slot tracker
     - 6,000
   * - Pending queue control, vertex tag FIFO
     - 3,000
   * - Line buffer datapath, fill rotate
     - 3,500
   * - Byte rotators (2)
     - 5,000
   * - Format converters (2)
     - 8,000
   * - Output stage
     - 2,000
   * - MBIST controller
     - 3,000
   * - Synthesized total
     - about 53,000
   * - Hold buffers and clock tree after placement
     - about 2,500

After the first synthesis you set ``LANES`` to the value whose placed count comes
nearest 50,000 cells, within 1 and 2. If the count calls for it, the planned size
is corrected instead.


Verification
============

The reference model ``model/vaf_model.py`` follows this document at transaction
level: descriptors and commits, addresses, coalescing and slot allocation,
out-of-order fills, in-order delivery, the bank mapping with its conflict cycles
and the conversions bit for bit. It has no clock, so it gives the order and
content of the requests and shader transfers and the bank-read cycles of each
entry, but not their timing, and it predicts slot numbers only from a core reset
with no slot freed in between. ``python3 model/vaf_model.py`` runs its
self-test, and ``pytest model`` runs its tests. The conversion vectors
``tests/cases/convert_vectors.hex`` are generated by ``model/make_vectors.py``.

.. list-table:: Testbench runs of ``vaf_tb``
   :header-rows: 1
   :widths: 30 70

   * - Run (plusargs)
     - Covers
   * - ``+test=workload``
     - resident stream throughput (``FIGURE attributes_per_cycle``), then the
       peak workload (``FIGURE peak_start_ns``, ``FIGURE peak_end_ns``)
   * - ``+test=latency``
     - ``FIGURE resident_latency_cycles``, edges from the index transfer to the
       transfer with the eighth attribute of an 8-attribute vertex
   * - ``+test=formats``
     - every type and count against the conversion vectors, line crossings,
       offsets
   * - ``+test=coalesce``
     - seven streams plus one stride-0 stream, two lanes on one new line, two
       aligned separate streams, a line-crossing attribute on one bank
   * - ``+test=backpressure``
     - ``shd_ready`` low for 300 cycles in a miss stream, ``req_ready``
       backpressure, out-of-order and interleaved beats, a stalled head with one
       queued entry
   * - ``+test=descriptors``
     - base and enable rewritten mid-stream, a write during a pending commit, an
       index with no enabled descriptor in the first cycle after a core reset,
       INVALIDATE after rewriting memory
   * - ``+test=core_reset``
     - ``rst_n`` at many points in traffic with the L2 model reset and long
       reads cancelled, stray and repeated beats, AHB ERROR during a core reset,
       accesses in the first cycle after the reset
   * - ``+test=fabric_reset``
     - ``hresetn`` 1 to 3 ``hclk`` edges after a request, ``rst_n`` 0 to 3 core
       edges after an acknowledge, several phases, the first AHB access after
       ``hresetn`` rises
   * - ``+test=mbist``
     - MBIST pass, resident lines then MBIST then hits, a refused start with
       traffic queued, the select sequence
   * - ``+test=mbist_fault +mbist_stuck``
     - every macro flagged in ``MBIST_FAIL``
   * - ``+test=random +seed=1``, ``+seed=2``
     - random traffic mix

The runs report ``bench_attributes_per_cycle`` (at least 2.0) and
``bench_max_resident_latency_cycles`` (at most 15) to sign-off.


Figures from runs
=================

The figures below come from runs that have not been made yet. Each is entered
here with the name of the run that made it, and until then the row stays empty.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Figure
     - Run
     - Value
   * - Synthesized cells, by unit
     - first synthesis
     -
   * - Placed cells and chosen ``LANES``
     - trial placement
     -
   * - Final outline (box, notch, area of the L)
     - RTL freeze
     -
   * - Bump offset and bumps per rail
     - power-grid stage
     -
   * - Peak-workload power and drop per rail
     - sign-off
     -
   * - Worst setup slack at SS per mode
     - sign-off
     -
   * - Scan chain lengths
     - scan stitching
     -
   * - Attributes per cycle and resident latency
     - ``test=workload``, ``test=latency``
     -
