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
About 52,000 placed cells and nine SRAM macros fill an L-shaped outline. The
parameter ``LANES`` sets how many attributes the unit handles per cycle. It is
2, and only the values 1 and 2 are built, because a larger value stops
elaboration. At ``LANES`` = 2 the unit delivers two attributes per cycle on
resident lines without bank conflicts, which is one 8-attribute vertex every
four cycles. The eighth attribute of an 8-attribute vertex on resident lines
reaches the shader port within 15 cycles of its index, and later attributes of a
larger vertex wait for the lanes. ``LANES`` = 1 is not chosen, because the eighth attribute
of an 8-attribute vertex would transfer at edge 18 (see Size).

The ports, the registers, the conversion rules and the outcome of every
collision that you can see at the ports are given in *Poyang-VAF interface*.
This document gives the design behind them.


Function
========

Sequencing and addresses
------------------------

The index queue is a two-entry ring that accepts one index per cycle. An
index that arrives at an empty unit goes straight through, so the sequencer
register is loaded at the edge after the index transfer. An index stays at the
head of the queue until the last entry of its vertex is sent. ``idx_ready`` is
the AND of three flip-flops: the queue's ready flag, the port enable and the
inverse of the MBIST busy flag.

The sequencer walks the enabled descriptors of one index in ascending order and
issues up to ``LANES`` of them per cycle as one pipeline entry. Lane 0 takes the
lowest remaining descriptor, and the last entry of a vertex carries a last flag.
The fields of the chosen descriptors are copied into the sequence register at
edge 1, and no later stage reads the descriptor table. An index with no enabled
descriptor gives one entry with no valid lane and the last flag set, so it still
produces one shader transfer and the vertex tags stay in step. The fields of a
lane that is not valid are undefined.

The vertex tag is pushed into the tag FIFO when the sequencer starts the vertex,
and it is popped by the shader transfer that carries the last flag. The FIFO has
64 places, a head register and 63 rows on a gated clock, and ``shd_tag`` comes
straight from the head register. Its full flag is a flip-flop, and the sequencer
stalls while it is set.

Descriptor writes go to a staging copy of each descriptor. The write of a
descriptor's format word marks its commit pending. No vertex starts while a
commit is pending, and the commit is taken as soon as no vertex is partly
issued, also while the pipeline is stalled. Every pending descriptor is then
copied into the committed table at one edge, so a vertex never sees half of an
update, and a commit delays the next vertex by one cycle. The type and count of
each read travel with it in the pending queue, so a commit never changes a read
that is already issued. ``INVALIDATE`` waits for a gap between vertices in the
same way, and it also waits until the address stages and the coalescer hold no
entry. Commit and invalidation are one-cycle pulses, and the register file
clears its pending flag at the edge of the pulse. The recent lines are cleared
one edge later.

Each address generator computes base + index × stride + offset modulo 2^48. It
is a radix-4 Booth multiplier whose compression tree also takes the base and the
offset. The 32 × 16-bit product is compressed at edge 2 and the 48-bit address
is registered at edge 3.

The allocate stage can stall (see Coalescing). A stall holds the compare
register at once and loads only the valid flag of a one-entry skid register at
the output of generate 2. The sequencer and the address stages hold one cycle
later, on that flag, and the skid register keeps the entry that they move in
between, so no throughput is lost.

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
the order. The lines of one entry are resolved against the recent lines as they
stood before the entry's own inserts, and its misses take the oldest positions
in lookup order. A new line can therefore replace a position that the same
entry hits. This is safe because a replaced slot stays among the recent lines
until the entry's count raise has landed (see Slot life cycle).

Tags are compared at edge 4 and slots are allocated at edge 5, so an entry is
compared before the entry just ahead of it has written its new lines. The
allocate stage therefore keeps a record of the positions that the last
allocation wrote and checks each line against it:

- A line that the entry ahead inserted takes that entry's new slot. Only
  inserted lines are forwarded.
- A hit on a position that the entry ahead wrote becomes a miss.
- Where both apply, the forward wins.

The record is kept while the allocate stage stalls and cleared when the compare
register is empty. With this rule the result equals a lookup of one entry after
the other, which is how the reference model works.

Each miss queues one line request, in lookup order. A new request is staged for
one cycle and then enters the request queue, a head register with seven rows
behind it (8 requests). ``req_valid`` is the head's valid flip-flop ANDed with
the port enable.

The allocate stage stalls, holding the compare register and the front of the
pipeline, in three cases:

- the entry has more misses than the pool of reserved slots holds (see Slot
  allocation),
- the entry has more misses than the request queue has room, as registered at
  the previous edge,
- the 64 macro rows of the pending queue are full.

Each case is judged on the state before the allocate edge, so a release or a
request transfer in the same cycle makes room only for the next cycle. The
request queue must hold the misses of one entry (``LANES`` × 2 lines), and the
slots must number at least the recent-line positions plus the misses of one
entry (16 + 4 against 64). Otherwise an entry could wait forever for room.

The compare takes line L + 1 of a line-crossing read without a wide adder in
front of it. When a lane's line lies last in a block of 64 lines (address bits
12:7 all ones), address bits 47:13 of line L + 1 are those of line L plus one.
Every compare of them with a tag or another line checks a + 1 = t bit by bit:
bit i of a XOR t must equal the carry into bit i, which is 1 for bit 0 and
a[i − 1] AND NOT t[i − 1] above it. This compare is as deep as an equality, so
no entry waits for the carry. The sum itself is formed only for the compare
register.

Slot allocation
---------------

The 64 slots form eight classes by their number modulo 8, and only the class
decides the banks of a line. Slots for misses are reserved ahead of time in a
pool of up to ``LANES`` × 2 slots. The pool is refilled by up to two slots per
cycle while it held fewer than ``LANES`` × 2 before that edge's take. A
candidate is a free slot (count 0, not among the recent lines, no fill awaited)
that is neither in the pool nor being taken. Whether a slot is free is thus
judged when it is reserved, at least one edge before the allocate edge.

A 3-bit class pointer p is 0 after a core reset. The first reservation of a
cycle takes the lowest-numbered candidate of the first class in the order p,
p + 3, p + 6 and so on (modulo 8) that has one. The second continues the search
from that class + 3, and it takes the second-lowest candidate of the same class
only when no other class has one. After each reservation p is set to the class
of the reserved slot plus 3, modulo 8. The misses of one entry take pool slots
in the order in which they were reserved, and in lookup order: lane 0's first
and second line, then lane 1's.

Consecutive misses therefore differ by 3 modulo 8. Two lanes that read the same
offset of two lines missed together, the usual case for separate vertex
buffers, then read disjoint banks for reads of up to three words (see Line
buffer). Note that the lowest free slot alone would put such lines on adjacent
slots, and a 12-byte read in each lane would then share a bank at different
rows in every entry. Other layouts can still conflict, for example two 16-byte
streams whose offsets differ by 12 bytes, and the throughput limit applies to
layouts without conflicts. From a core reset, with no slot freed in between,
misses take slots 0, 3, 6, 1, 4, 7, 2, 5, 8, 11, 14, 9 and so on.

Slot life cycle
---------------

Each slot has an awaiting bit (requested, beats outstanding), two beat bits, an
in-recent bit and a 7-bit count of the queued entries that name it. An entry
counts once for each distinct slot it names. A slot is filled when both beat
bits are set, and it is free when its count is 0, it is not among the recent
lines and no fill is awaited.

The allocate stage and the release hand their slot changes (take, leave, count
raise and count fall) to the tracker, which registers them and applies them one
edge later. This keeps both stages off the count logic. Until the raise lands, a
taken slot stays reserved and a slot that leaves the recent lines stays recent,
so no slot that an entry names can look free in between.

.. list-table:: Slot events
   :header-rows: 1
   :widths: 30 25 45

   * - Event
     - Edge
     - Effect on the slot
   * - Slot reserved into the pool
     - any edge before the allocate edge
     - beat bits cleared
   * - Miss takes the slot
     - allocate + 1 (6)
     - awaiting set, in-recent set, count raised
   * - Hit on the slot
     - allocate + 1 (6)
     - count raised
   * - Accepted fill beat
     - F1
     - beat bit set, awaiting cleared with the second beat
   * - Line replaced
     - allocate + 1 (6)
     - in-recent cleared
   * - ``INVALIDATE`` or end of MBIST
     - one edge after the pulse
     - in-recent cleared
   * - Entry that names the slot completes
     - one edge after its last bank read
     - count lowered

A slot that leaves the recent lines is freed only after every lookup that saw it
has raised its count, because the raise and the leave land at the same edge and
the forwarding rule turns a hit on a replaced position into a miss.

The fill port registers ``fill_*`` at the pins at the edge of the fill transfer
(F0). In the next cycle the beat is checked. It is accepted only if its slot
awaits data and that beat has not arrived. Each slot checks the beat against its
own state, and the accept drives only the bank write enable and the error flag.
An accepted beat is written into all eight banks at edge F1 (F0 + 1), and its
beat bit is set at the same edge. Any other beat writes nothing, changes no
state and sets the sticky ``FILL_ERROR`` bit.

Release and bank reads
----------------------

Each cycle's reads form one entry of the in-order pending queue. Every entry
passes through a prefetch row on its way to the head register, and it is loaded
into the head one edge after its allocation (edge 6 for an entry on an empty
queue). At that edge the release also loads the entry's bank plan, which it
worked out from the prefetch row's flip-flops, so the plan is already in
flip-flops when the head arrives.

The head is released when every slot it names is filled and the output stage
holds a credit. There are six credits. A released head always reads the banks at
the next edge, never later. The fill-release loop runs from the registered beat
bit through the filled select of the head's slots and the release decision to
the bank read enables and the queue pointer update. It takes exactly one cycle,
and it must not be pipelined because it bounds throughput. A beat accepted at F1
can release the head in the next cycle, and the banks capture the head's rows at
F1 + 1. The edge at which such an entry reaches the shader port is given in
*Poyang-VAF interface*, section Collisions.

Each read needs up to three 8-byte words (pieces). Word w of the read's line is
taken from the first slot for w ≤ 15 and as word w − 16 of the second slot
beyond that. Every piece maps to one bank and row (see Line buffer). The pieces
of an entry are ordered with lane 0's words in ascending order first, then lane
1's. In each phase every bank reads the row of its first remaining piece, and
every remaining piece on that bank and row is taken with it. A conflict-free
entry reads in one phase. The rule covers the two halves of one line-crossing
attribute as well as the two lanes, and an entry can need up to four phases.

An entry that needs more than one phase stays at the head between its phases,
and a phase may be followed by idle cycles. Every phase needs a free credit, and
the entry takes its credit at its last phase, which returns at its shader
transfer. The rotator keeps words captured in earlier phases, and the entry
completes at the edge at which its last pieces are captured. The counts of its
slots fall one edge later (see Slot life cycle).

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

A read and a write never meet on one bank row, because a fill writes only a slot
that awaits data and a read touches only filled slots.

Extraction, conversion and output
---------------------------------

Every byte rotator picks its up to three words from the eight bank outputs,
keeping words captured in earlier phases, shifts them by the offset's low three
bits and registers 16 bytes at edge 8. With them it registers the type decoded
one-hot, with types 11 to 15 folded into FLOAT32, and the mask of the components
present. The type, count, descriptor number, byte offset, lane valid bits and
last flag are taken from the entry's final phase.

The format converter turns the 16 bytes into four FP32 components in two
stages. The first (edge 9) extracts the elements and finds their magnitude,
zeros, ±1.0 and the leading-zero count. The second normalizes, forms the
repeated-pattern mantissa and rounds, and it is registered inside the output
stage at edge 10. A lane that is not valid gets data 0 and descriptor number 0
in the converter.

The output stage holds six entries, a head register and five rows, one for each
credit, and each entry gives exactly one shader transfer. ``shd_valid`` is the
head's valid flip-flop ANDed with the port enable, and every other ``shd_*``
output comes straight from a flip-flop. The credit return is a flip-flop that is
high in the cycle after each transfer. A credit thus goes round a loop of five
edges, and six credits sustain one entry per cycle.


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
     - forwarding, slots taken from the pool, slot changes registered, entry
       written into a prefetch row
   * - 6
     - head load
     - entry and its bank plan loaded into the head register
   * - 7
     - bank read
     - head released, banks capture the rows
   * - 8
     - rotate
     - words selected and shifted, 16 bytes registered beside the converter
   * - 9
     - convert 1
     - first conversion stage
   * - 10
     - convert 2
     - output stage loaded
   * - 11
     - transfer
     - ``shd_valid`` and ``shd_ready`` high

The first attributes transfer at edge 11, and the eighth attribute of an
8-attribute vertex at edge 14, against the limit of 15. A vertex with all 16
descriptors enabled ends at edge 18, because its later attributes wait for the
lanes. The head-load stage costs one edge. It lets the release plan the next
head's bank reads from the prefetch row's flip-flops, which keeps the one-cycle
fill-release loop short (see Release and bank reads). The run ``test=latency``
measured 14 edges for the eighth attribute (``FIGURE resident_latency_cycles``),
also for a vertex whose every line lies last in its 8 KB block. The table holds
for every address. Stalls are given under Coalescing.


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

The queue holds 68 entries: the head register, three prefetch rows and the 64
rows of the 64 × 64 macro. An entry skips the macro when nothing older is stored
in it, so a macro row is never read at the edge at which it is written. The
macro is read ahead while the filled prefetch rows and the read in flight number
at most two. Each lane l takes bits [l × 31 +: 31] of the word, the last flag is
bit 62, and bit 63 is 0. At ``LANES`` = 1 the second lane's field is 0.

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
after ``rst`` rises until at most four ``hclk`` periods after ``rst`` falls. An
access that gets ERROR because the core is in reset has no effect. A write
changes no register and requests no commit or command, also when it is presented
in the first ``hclk`` cycle after ``rst_n`` rises.

The L2 crossbar's request and return queues for this unit are reset with
``rst_n``, and beats that return while ``rst_n`` is low are dropped by the return
queue. Every read accepted from this unit must be drained or cancelled before
``rst_n`` is released, including reads that have left the crossbar's queues
(*Poyang-VAF integration notes*, section L2 crossbar). With this rule the
crossbar never sends a beat that the unit does not expect, so ``FILL_ERROR``
marks a fault outside the unit, and a core reset clears it.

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
location after global placement. Once the clock trees are built, each chain is
reordered within itself so that its links follow the trees' leaf nets; it keeps
its flip-flops, length, lockup latches and ends. Neighbours of a chain stitched by
location hang on different leaves, so a shift path between them sees the
spread of the leaves' arrivals and the derates of every buffer below their
common point, and needs hold buffers that the reordered chain does without. A chain that passes from one
clock to the other gets a lockup latch, and no chain ends on the first stage of
a synchronizer.
Clock gates are the kit's ICG cells behind the ``vaf_clock_gate`` wrapper, and
their test enable is ``scan_en`` or ``scan_mode``. Clock gates serve the wide
data registers (fill data, descriptor storage, line tags, the compare register
and the record of the entry ahead, tag FIFO, prefetch rows, held rotator words,
the converter stage and the output stage). A register with reset on a gated
clock has its reset in the enable.

MBIST
-----

An MBIST controller in the core domain runs March C- (10 operations a row) on
all nine macros in parallel over 128 rows with an all-ones write mask. The queue
macro takes rows 0 to 63 within the same sweep. The controller is started and
read through AHB registers. A run starts only when the unit is idle, and
``idx_ready`` is low while it runs. Idle also requires that no index is accepted
at the same edge, so a run never starts at the edge of an index transfer. At its
end every slot is freed and the recent lines are invalidated, so no pattern data
is ever returned as a line. The testbench must show the run passing on the final
netlist and, with the planted stuck bit, flagging every macro.


Floorplan
=========

The outline is an L, a square bounding box less its northeast third, where the
index-fetch block sits. Utilization is counted as cells and macros over the area
of the L, not of the box. Every edge lies on the 0.27 um row grid and thus on the
0.054 um site grid. The rows stop one row short of every horizontal edge,
because a row on the edge would put its supply rail and the cells' own gate and
local interconnect shapes up to 23 nm outside the outline. The banks stand on
the die's south edge below the first row.

The floorplan stage sizes the L from the synthesized netlist, with every
flip-flop counted at the size of its scan flip-flop. The L must hold cells and
macros at 52% utilization. The box side is √(1.5 × that area), rounded up to the
row grid, and the notch side is the box side / √3, rounded to the row grid, so
the notch takes a third of the box. The table gives the outline of the first
placement run. The outline is fixed at RTL freeze, which is declared at commit
0883b5d with ``LANES`` = 2 and this outline. From there an RTL change
needs a reason from a report, a review finding or a failing test.

.. list-table:: Outline of the first placement run
   :header-rows: 1
   :widths: 35 20 45

   * - Quantity
     - Value
     - Derivation
   * - Macros
     - 2,481 um²
     - 8 × 8.36 × 33.6 um plus 8.36 × 28.0 um
   * - Bounding box
     - 174.15 × 174.15 um
     - 645 rows
   * - Notch
     - 100.44 × 100.44 um
     - 372 rows
   * - Arm width
     - 73.71 um
     - 273 rows
   * - Area of the L
     - 20,240 um²
     - 174.15² − 100.44²
   * - Utilization
     - 51.9%
     - cells and macros over the L

The eight banks (8.36 × 33.6 um) stand upright in one row along the south edge.
They are mirrored in pairs (MY and R0) so that the pins of each pair face one
channel between them. Four pairs with an 18.36 um channel each take
4 × (2 × 8.36 + 18.36) = 140.3 um of the 174.15 um edge. A channel row of
18.36 um is long enough for taps, which a row under 14 um beside a macro does not get, and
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
     - 174.2 um
     - 0.31 um
   * - West
     - shader input
     - 285
     - 174.2 um
     - 0.61 um
   * - Notch, lower inner edge
     - index input
     - 50
     - 100.4 um
     - 2.0 um
   * - Notch, left inner edge
     - AHB, ``hclk``, ``hresetn``
     - 88
     - 100.4 um
     - 1.1 um
   * - West arm, north edge
     - ``clk``, ``rst_n``, scan
     - 36
     - 73.7 um
     - 2.0 um

Signals are routed on M2 to M7 and clocks on M4 to M7, and M8 and M9 carry
power only.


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
alternating along rows and columns. The pad is taken as 20 um across. The grid
runs from the M1 rails up to M7, and M8 and M9 carry power only. Because a
checkerboard alternates rails along each column, M9 runs in VDD and VSS pairs
under every bump column, with VDD to the west. A bump counts when its centre and
the M9 strap of its rail under that centre lie over the L, and it feeds only the
strap segments under its pad that lie within the L.

The array's offset from the block's origin (the southwest corner) must give each
rail at least four bumps and each arm bumps of both rails. The L covers
20,240 / 2,500 = 8.1 pitch cells, so the offset matters. With the same offset o
in x and y, the outline of the first placement run gives:

.. list-table:: Bumps over the L
   :header-rows: 1
   :widths: 25 15 15 45

   * - Offset o
     - Bumps
     - Per rail
     - Pads
   * - 0 to 2.3 um
     - 10
     - 4 and 6
     - the VDD straps of the west column lie off the L
   * - 2.3 to 21.4 um
     - 12
     - 6
     - four columns and rows, two of each rail in each arm. Every pad lies
       fully over the L for o from 10 to 13.7 um.
   * - 21.4 to 23.7 um
     - 10 or 11
     - 4 to 6
     - some VSS straps lie off the L
   * - 23.7 to 50 um
     - 5 or 6
     - 2 or 3
     - fails the rule

The power-grid stage tries x and y offsets in steps of 1 um with either rail on
the first bump. Among the offsets that meet the rule, it takes the one with the
most fully fed bumps on the poorer rail, then the one with the most pad area on
the poorer rail. The first placement run chose (10, 10) um with VDD on the bump
nearest the origin, which puts 6 VDD and 6 VSS bumps over the L, every pad fully
inside. Its early drop estimate at placement was 2.08% on VDD and 1.99% on VSS,
against 2.4%. The offset is fixed with the outline at RTL freeze.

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

Hold repair margins
-------------------

A stage repairs hold to a margin above the 8 ps uncertainty and the 5% OCV,
and the margin stands for what the stage's parasitics get wrong against the
sign-off's. Each margin is measured, not assumed: ``make hold-correlation``
times a final layout under each stage's parasitics (placement estimates with
clock wires as M5, global routes, extracted wires), at SS and at FF, in every
mode, and compares every endpoint's worst hold slack with the sign-off's
figure for the same endpoint. The optimism of an endpoint is the stage's slack
less the sign-off's. What a margin must cover is the optimism at the endpoints
that a repair leaves at the margin, so it is read among the endpoints whose
stage slack lies within 10 ps of the stage's worst, and it is the largest
optimism among them at either corner, rounded up to a whole picosecond.

.. list-table:: Largest optimism near each stage's worst (ps): correlation-1 on release 1.0's layout against signoff-7, correlation-2 on run hold-E's layout against its sign-off timing (signoff-E)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Parasitics
     - correlation-1, SS and FF
     - correlation-2, SS and FF
     - Endpoints (1; 2)
     - Margin
   * - Placement estimates
     - 5.2, 6.4
     - 0.9, 1.5
     - 26, 5,406; 26, 87
     - not used
   * - Global routes
     - 5.8, 6.5
     - -0.4, 4.8
     - 82, 6,567; 29, 223
     - 7
   * - Extracted wires
     - 2.1, 2.7
     - 2.1, 3.7
     - 102, 3,824; 42, 379
     - 4

The margin is the largest of these for its stage over both layouts, rounded
up. Run correlation-3 measured the release layout final-5 itself against its
sign-off (signoff-14) and found 0.9 and 1.9 ps on placement estimates, -0.4
and 4.8 ps on the global routes and 2.1 and 3.7 ps on extracted wires (SS and
FF), within both margins. Run correlation-4 on release 1.2's base final-6
(against signoff-17) found 4.7 ps on the global routes and 4.6 ps on
extracted wires at FF, the second 0.6 ps over the ECO stage's margin at an
endpoint with 14.5 ps to spare, so the margin was kept. The route stage repairs hold on its global routes to 7 ps, and the ECO
stage on extracted wires to 4 ps; both pad only the endpoints under the
margin. The clock tree stage repairs no hold: its estimates fit a finished
layout about as well as the global routes do, but between that stage and the
routes the repair of setup on the global routes, the routed clock wires and
the port budgets' reference register all move the hold figures. On release
1.0 its repair to +14.9 ps read -22.5 ps on the global routes, and its 3,465
hold buffers were placed for figures that did not stand. Over the whole
sign-off window (endpoints within 40 ps of the corner's worst) the largest
optimism is larger, up to 15.6 ps on the global routes and 11.1 ps on
extracted wires (correlation-1), at endpoints with slack to spare. The
correlation reads the constraints before the wires, as the ECO stage does;
the route stage reads them again on its global routes.

The cells that repair may not use are listed with their reasons in
``flow/dont_use.tcl``. The figures behind the reasons come from
``flow/dont_use_report.py`` on the kit's Liberty and LEF, and are tabulated in
``runs/hold_recovery.rst``. Synthesis keeps its own list, so the synthesized
netlist is that of release 1.0.


Size
====

.. list-table:: Planned cells at ``LANES`` = 2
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

``LANES`` is set to the value, 1 or 2, whose placed count comes nearest 50,000
cells. In the first placement run, synthesis gave 46,832 cells at ``LANES`` = 2,
2.0% of them SLVT, and the placed netlist held 51,668 cells. ``LANES`` = 2 is
kept, because 51,668 is the count nearest 50,000. ``LANES`` = 1 removes about
5,700 cells of the back end and one address generator, and it fails the latency
limit, because the eighth attribute of an 8-attribute vertex would transfer at
edge 18.


Spare cells
-----------

The layout carries spare cells so that a later change of function can be made
in metal only. They are placed in the placement stage, after the scan stitch
and before the first detailed placement, which legalizes them into free sites
beside their group's point (``flow/spares.tcl``, settings in
``flow/settings.tcl``). Every spare, tie and tie net is named
``spare_<group>_...``.

.. list-table:: Spare cell mix (all regular threshold, drives the flow already uses)
   :header-rows: 1
   :widths: 25 75

   * - Cell
     - Serves
   * - ``INVx1``
     - polarity of a signal, a delay
   * - ``NAND2x1``, ``NOR2x1``
     - any control function, in two levels
   * - ``AOI22x1``, ``OAI22x1``
     - a 2:1 multiplexer or an AND-OR term in one cell
   * - ``XOR2x1``
     - parity, compare and sign changes
   * - ``BUFx2``
     - a hold or fanout mend
   * - ``SDFHx1``
     - a state bit, with its scan pins

The x1p5 and xp sizes stay barred as in the rest of the flow.

.. list-table:: Spare groups
   :header-rows: 1
   :widths: 20 35 10 35

   * - Group
     - Cells
     - Groups
     - Placed at
   * - general
     - 2 ``INVx1``, 2 ``NAND2x1``, 2 ``NOR2x1``, ``AOI22x1``, ``OAI22x1``,
       ``XOR2x1``, ``BUFx2``, ``SDFHx1``
     - 9
     - the centre of the cells of the AHB slave, the register file and the
       sequencer, and the six heaviest bins of an 8 by 8 grid over the core,
       weighed by placed cell area
   * - converter
     - 9 ``NAND2x1``, 7 ``NOR2x1``, 3 ``INVx1``, ``AOI22x1``, ``OAI22x1``,
       ``XOR2x1``
     - 8
     - the centre of the cells in each quadrant of each lane's converter

Each group also has one ``TIEHIx1`` and one ``TIELOx1``, so the layout holds
275 spares and 34 ties. The script finds the units by the names of their cells
and the bins by the placed cells, so no coordinate is typed in.

The amount follows from the area goal. Release 1.1 leaves 105.8 um² below the
8,780 um² goal. At the kit's cell sizes a general group takes 1.43 um² with its
ties and a converter group 2.08 um², so the 17 groups take 29.5 um². The rest,
about 76 um², is kept for the clock tree's spread between placements, which
was 1,116 to 1,130 buffers against 816 in earlier runs (about 30 um² at the
tree's drives). A converter group holds the gates that the change of one
component's first-stage payload bit needs when no unnamed net of the base is
reused: 8 ``NAND2x1``, 6 ``NOR2x1``, 2 ``INVx1`` and an ``AOI22x1``, and a
lane needs 3 more cells. Reusing the base's exponent and zero-fraction nets
would need about five.

Every spare input is tied, the ``B`` inputs to the group's ``TIEHI`` and all
others to its ``TIELO``, so each tie drives at most 24 pins. Outputs are left
open. The combinational spares, both ties and the tie nets are marked
``dont_touch``, so that repair neither sizes nor buffers them. The spare
flip-flops are not, because the clock tree builder stops on a flip-flop that
it may not touch. Their ``CLK``, ``D``, ``SE`` and ``SI`` pins are tied low,
so no clock reaches them and the tree builder never takes them as sinks. They
are inserted after the stitch, so no chain holds them.

The project's own scripts set the prefix aside, each with its reason beside
it. The chain cover counts spare flip-flops apart and fails if a chain holds
one. The placed-design check skips the pins of spare flip-flops, whose clock
is tied. The hold census counts spares as a kind of their own. The restitch's
removal of unloaded buffers keeps spare buffers. The CI floorplan check counts
the spares by group and kind against the settings and holds each group near
its unit (``checks/floorplan.py``).

Sign-off's checks see the spares as ordinary cells. They are outside every
register's cone, so the equivalence and RTL checks compare nothing of theirs,
and their constant inputs and open outputs are not unread inputs or undriven
nets of the design. The scan shift simulation walks the chains, which hold no
spare. In the four-state runs the tied inputs are known and a spare flip-flop
stays X behind its constant clock, driving nothing.

Metal-only changes
------------------

A change of function after release is made on the frozen base layout with the
spare cells, and changes no cell: none is added, removed, moved or resized.
The base's RTL, testbench and scripts stay as they were, so ``make final``
still rebuilds the base. The change itself is a patch in ``eco/`` that make
applies to a copy of the sources under ``build/patched``, which is also
synthesized. The ECO script works on the base's final database and writes its
own DEF, GDS and netlist under ``build/nan_eco``, and its own sign-off
configuration (``signoff/vaf_eco.toml``) includes the same locked limits, takes
the patched synthesis as its reference and compares the layout with the
base's final DEF.

Release 1.2's change quiets a signaling NaN in FLOAT16 widening. Only the
first-stage payload register of mantissa bit 22 changes its next state, once
for each component and lane (``g_lane_back[L].u_convert.stage_payload[32c+22]``,
eight registers). The register is loaded through the stage's clock gate, so its
next state is the first stage's payload bit. With ``old`` that bit, the new
next state is ``old | X``, where ``X`` is ``rot_lane_valid & rot_present[c] &
!rot_format[FLOAT32] & rot_format[FLOAT16]`` with exponent 31 and any of
fraction bits 8:0 set. FLOAT32 is the only type ahead of FLOAT16 in the
payload's choice, and where fraction bit 9 is set ``old`` is already 1. Every
input of ``X`` is a rotator output register, read from its ``QN`` pin.

.. list-table:: Gates of the change, on spares
   :header-rows: 1
   :widths: 22 78

   * - Where
     - Gates
   * - Each lane
     - ``NOR2`` of lane valid and FLOAT16, ``NAND2`` with FLOAT32, ``INV``
       (``q``)
   * - Each component
     - three ``NOR2`` and two ``NAND2`` for exponent 31 with ``present`` and
       ``q`` (``p``), four ``NAND2``, two ``NOR2`` and one ``NAND2`` for
       fraction bits 7:0, an ``INV`` for bit 8, an ``AOI22`` for ``!(p &
       fraction nonzero)``, an ``INV`` of ``old`` and a ``NAND2`` for the new
       next state

Each gate has a point among the registers that it reads, or at the register
that it feeds. The gates of one cell are paired with the free spares of that
cell, the closest pair first, which keeps every lane's gates in its own
converter groups. The register's ``D`` pin moves to the new net, and ``old``
keeps its driver and feeds the ``INV``. The ECO
clears ``dont_touch`` on each spare that it uses. Nets that lose a pin (the
tie nets and ``old``) lose their wires, and the router routes every touched
net again with an incremental global route and a detailed route. It also
moves some wires that the change does not touch. Signals can use M1 to M7,
and the change's sources are routed up to M7, so the masks of M1 to M7 and
the vias V1 to V6 change. M8, M9, V7 and V8 carry only the power grid and
stay as they are, and ``[frozen]`` lists them.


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
     - resident stream throughput (``FIGURE attributes_per_cycle``), the lower
       of an ordinary stream and a stream of vertex 511 whose lines lie last in
       their 8 KB blocks, then the peak workload (``FIGURE peak_start_ns``,
       ``FIGURE peak_end_ns``)
   * - ``+test=latency``
     - ``FIGURE resident_latency_cycles``, edges from the index transfer to the
       transfer with the eighth attribute of an 8-attribute vertex, the worst
       of indices 0 to 3 and of that block-end vertex
   * - ``+test=formats``
     - every type and count against the conversion vectors, line crossings,
       offsets
   * - ``+test=coalesce``
     - seven streams plus one stride-0 stream, two lanes on one new line, two
       aligned separate streams, two lanes on one word of resident lines at
       the full rate, a line-crossing attribute on one bank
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
       traffic queued, ``IDLE`` low and starts refused while one vertex at a
       time flows on resident lines, the select sequence
   * - ``+test=mbist_fault +mbist_stuck``
     - every macro flagged in ``MBIST_FAIL``
   * - ``+test=random +seed=1``, ``+seed=2``
     - random traffic mix

The runs report ``bench_attributes_per_cycle`` (at least 2.0) and
``bench_max_resident_latency_cycles`` (at most 15) to sign-off.

The slot protocol and the coalescer and tracker pipeline are also checked in
two Murphi models, which you run with ``make model``. They are written from this
document, and their sizes and results are given in *Poyang-VAF model checking*.

Three formal proofs run in CI with ``make check-formal``. Each is also run on
a false claim or a changed design, which it must refute.

- The sequencer's open-vertex invariant is proved by induction from reset
  (``make check-open-vertex``). While a vertex is open the sequence stage is
  full, so the front is never empty, and the invalidation is taken exactly
  when it would be without its open-vertex term.
- The request queue's row pointers are proved by induction from reset
  (``make check-request-rows``). The read row, the write row and the row
  being read stay on rows 0 to 6, the stored and staged requests never
  exceed the seven rows, and a stored row always has a head in front of it.
  The proof assumes that no more requests arrive than ``request_room``
  allows, which the queue's own assertion checks in every bench run.
- The register file is compared with a copy in which descriptor 0's stride
  gate is clocked on the inverted clock (``make check-stride-edge``). With
  the clock gates' test enable low, every output of the copy equals the
  register file's at every step. Both copies start with every flip-flop and
  latch at 0, inputs from the core clock change only at its rising edges and
  inputs from the fabric clock at any step. The proof merges equal registers
  of the two copies first and then searches the rest for an invariant. With
  the commit gate's clock inverted instead, the same miter finds a
  difference at the ports.

The synthesized netlist and the placed netlist are each proved equivalent to
the RTL in the functional mode (``make equivalence-synth`` and
``make equivalence-placed``). ``scan_en`` and ``scan_mode`` are held at 0, and
``scan_out`` is removed from both sides, because the chains exist only in the
netlist. Registers are paired by the proof, not by name. The request queue's
row read has a three-bit index for seven rows, so the reference holds X for
the eighth value, which ``make check-request-rows`` proves is never reached.
Every X of the reference is taken as a don't-care that the netlist may give any
value for. This holds for every X of the reference, not only for those reads.
The proof says nothing about scan mode, about the behaviour of the clock-domain
crossings or about glitches.


Figures from runs
=================

Each figure below names the run that made it. A row without a value is filled
from the record of its run in ``runs/`` once that run has been made. Layout
figures are those of the 943 ps grade's final-8; the 1.2 GHz grade's are in
the record of the line-carry mend in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run
     - Value
   * - Synthesized cells at ``LANES`` = 2
     - first placement run, synthesis
     - 46,832 (2.0% SLVT)
   * - Synthesized cells, by unit
     - first placement run, synthesis
     - see the trial synthesis record in ``runs/``
   * - Placed cells and chosen ``LANES``
     - first placement run
     - 51,668, ``LANES`` = 2
   * - Outline at the floorplan (box, notch, arm, area of the L, utilization)
     - first placement run
     - 174.15 um, 100.44 um, 73.71 um, 20,240 um², 51.9%
   * - Final outline
     - RTL freeze (commit 0883b5d)
     - 174.15 um, 100.44 um, 73.71 um, 20,240 um², 51.9% at the floorplan
   * - Bump offset and bumps per rail
     - floorplan stage of final-8
     - (10, 10) um, VDD first, 6 VDD and 6 VSS
   * - Early drop estimate per rail, against 2.4%
     - first placement run
     - 2.08% VDD, 1.99% VSS
   * - Peak-workload power and drop per rail
     - whole sign-off of final-8 (signoff-29)
     - 27.71 mW at TT, 0.60% VDD (4.23 mV), 0.57% VSS (3.96 mV)
   * - Worst setup slack at SS per mode
     - whole sign-off of final-8 (signoff-29)
     - +38.1 ps func and mbist, +685 ps scan_shift
   * - Worst hold slack at SS and at FF
     - whole sign-off of final-8 (signoff-29)
     - +10.1 ps, +3.7 ps
   * - Port registers from the mean clock arrival at SS
     - whole sign-off of final-8 (signoff-29)
     - 16.8 ps on ``clk``, 0.6 ps on ``hclk``
   * - Cell area, hold buffers
     - whole sign-off of final-8 (signoff-29), its hold census
     - 8,759.4 um², 992
   * - Spare cells and ties
     - final-8, ``make check-spares`` in signoff-29's own checks
     - 275 in 17 groups and 34 ties, none used
   * - Scan chain lengths
     - scan shift simulation of the final netlist of final-8 (signoff-29)
     - 16 chains of 705 or 706 flip-flops, restitched along the clock tree's leaves
   * - Least hold and setup margin of the ``hresetn`` release at the
       raw-reset registers, as an AHB input
     - ``make check-reset-release`` on final-8 (signoff-29)
     - +10.8 ps hold at FF, +1,158.4 ps setup at SS
   * - Attributes per cycle
     - ``test=workload`` (signoff-29)
     - 2.000
   * - Resident latency
     - ``test=latency`` (signoff-29)
     - 14 edges
   * - Two aligned float3 streams, attributes per cycle
     - ``test=coalesce`` (signoff-29)
     - 2.000
