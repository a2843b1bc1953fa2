===========================
Poyang-VAF model checking
===========================

Lines come back from the L2 crossbar out of order into 64 slots, slots are
reused as soon as they are free, and attributes leave in index order. These
rules are the unit's main hazard, so they are checked in two small Murphi models
before the RTL. The slot protocol model follows the messages of the slots: line
requests, fill beats, releases and core resets, with the crossbar and the L2 as
independent agents. The pipeline model follows the coalescer and the tracker
cycle by cycle, with the recent lines, the slots, the pending queue, the request
queue and the output credits as *Poyang-VAF specification* gives them
(sections Coalescing, Slot life cycle, and Release and bank reads). Both models
are in ``model/murphi`` and are checked with Rumur.


Running the models
==================

You run every model and variant with ``make model`` at the top, which calls
``make -C model``. The Makefile installs nothing. It needs ``rumur`` (apt
package ``rumur``), ``cc`` and ``timeout``, and fails if one is missing. For
each run it generates the verifier's C with Rumur, compiles it with
``cc -O2 -mcx16`` and runs it with a limit of 300 s. A run that is still going
at the limit fails. The models search with two threads. The variants search
with one, so that each finds the same shortest trace on every run. Each model
must report no error, and each variant must fail with its own invariant. The
generated files and the logs go to ``build/model``, and when a run fails you
find its trace there, one state after the other.

.. list-table:: Runs of ``make model``
   :header-rows: 1
   :widths: 32 36 32

   * - Run
     - Source
     - Must end with
   * - ``slot_protocol``
     - ``slot_protocol.m``
     - no error
   * - ``pipeline``
     - ``pipeline.m``
     - no error
   * - ``slot_protocol_without_drain``
     - ``slot_protocol.m``, ``DRAIN_BEFORE_RELEASE`` false
     - a slot holds only the data of its own line
   * - ``pipeline_without_forwarding``
     - ``pipeline.m``, ``FORWARDING`` false
     - no line holds two table positions
   * - ``pipeline_release_without_credit``
     - ``pipeline.m``, ``RELEASE_WITH_CREDIT`` false
     - the slot of a released read keeps its line until the capture

A variant is made by a ``sed`` of its switch in a copy under ``build/model``,
and the run fails if the switch line was not found. ``make -C model check``
runs the reference model's tests (``model/test_model.py``) with pytest, and it
fails if that file is missing.


Slot protocol model
===================

The unit holds a few slots and a queue of reads, and each read names one slot.
A read of a recent line takes its slot and raises the count. A read that misses
takes a free slot, enters its line into the recent lines and sends one line
request. The request passes a FIFO (the unit's request queue and the crossbar's
request queue taken together) to the L2, which holds it and returns the two
beats separately into a return path that delivers them in any order. The head
read is released when its slot holds both beats, and its count falls. A line
can leave the recent lines at any time, which stands for replacement,
``INVALIDATE`` and the end of an MBIST run.

.. list-table:: Slot states
   :header-rows: 1
   :widths: 20 45 35

   * - State
     - Meaning
     - Beat that it expects
   * - free
     - not used, every field undefined
     - none
   * - awaiting
     - requested, no beat yet
     - beat 0 or beat 1
   * - partly filled
     - one beat arrived
     - the other beat
   * - resident
     - both beats arrived, line among the recent lines
     - none
   * - evicted
     - line has left the recent lines while the count is above 0 or a beat is
       still awaited
     - as awaiting or partly filled

A beat that its slot does not expect, whether stray or repeated, writes
nothing and sets ``FILL_ERROR``, as the specification requires. A faulty source
may send one such beat at any time. Any other unexpected event in a slot (a
request for a slot that is not free, a count that overflows or underflows) is
an assertion failure.

A core reset clears the slots, the read queue and ``FILL_ERROR``, and it clears
the crossbar's request and return queues. Reads that the L2 already holds go on.
While ``rst_n`` is low, the L2 may return their beats, which the return queue
drops because it is held in reset, or cancel them. With
``DRAIN_BEFORE_RELEASE`` true, ``rst_n`` is released only when the L2 holds no
read from this unit. That is the integration rule in *Poyang-VAF integration
notes*, section L2 crossbar.

.. list-table:: Properties of the slot protocol model
   :header-rows: 1
   :widths: 18 82

   * - Kind
     - Property
   * - ownership
     - A slot holds only the data of its own line. A line is recent in at most
       one slot. Every queued read names a slot that holds its line. The count
       of a slot is the number of reads that name it.
   * - ownership
     - Every outstanding request, L2 read and returning beat is awaited by its
       slot, for its line. This holds only with the drain rule, so with the
       rule no crossbar beat is ever dropped.
   * - data
     - A released read sees both beats of its own line.
   * - order
     - Reads leave in the order in which they were queued.
   * - deadlock
     - From every state, a state can be reached in which no read is queued and
       no beat is awaited (Rumur's liveness check), and in no state does every
       rule leave the state unchanged.

.. list-table:: Size of the slot protocol model
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - Slots, lines
     - 2, 2
   * - Queued reads
     - 3
   * - Request FIFO, reads held in the L2, return path
     - 3, 3, 3
   * - Core resets, stray beats
     - 2, 1

Slots, lines and the positions of the L2 and the return path are scalarsets,
so Rumur folds states that differ only by their numbering. The model leaves out
the timing of the pipeline (see the pipeline model), the recent lines as a
table, the bank mapping and the data path, the descriptors, MBIST, the AHB side
and the fabric reset. Reset is one step, so the port handshakes around it are
not modelled.


Pipeline model
==============

One rule is one ``clk`` cycle. Its parameters are the inputs of that cycle: an
entry of no, one or two reads, each on any line, and for two reads whether the
entry's pieces need two bank reads. A fill beat may arrive for any slot whose
request the L2 holds, and ``req_ready`` and ``shd_ready`` are free in every
cycle. Every step of the cycle works from the registers as they stood before
the edge.

.. list-table:: Steps of one cycle
   :header-rows: 1
   :widths: 25 15 60

   * - Step
     - Edge
     - Work
   * - compare
     - 4
     - the new entry's lines are compared with the recent lines and the hit
       positions registered, unless the front is held
   * - allocate
     - 5
     - identical lines merged, each line checked against the positions that
       the entry ahead wrote (forward, or turn a hit into a miss), misses
       allocated at the oldest positions, counts raised, entry queued
   * - release and bank read
     - 6
     - the head released when its slots are filled and a credit is free, the
       banks capture it (a split entry over two cycles), counts fall at its
       last capture
   * - shader transfer
     - 10
     - one credit returned when ``shd_ready`` is high
   * - fill
     - F1
     - the beat written into its slot and its beat bit set
   * - line request
     - port
     - the oldest request leaves when ``req_ready`` is high

The model keeps the plan's edges. The RTL reads the banks one edge later (edge
7, through a prefetch row), transfers at edge 11 and lowers counts one edge
after the last capture, which only keeps a slot longer. The model was not run
again with these edges.

The allocate stage stalls when fewer slots are free than the entry has misses,
when the request queue has no room for them, or when the pending queue is full,
each judged on the state before the edge. These and the two-cycle bank read are
the only stalls, and the forwarding at the allocate stage is the only bypass.

.. list-table:: Properties of the pipeline model
   :header-rows: 1
   :widths: 18 82

   * - Kind
     - Property
   * - ownership
     - No line holds two table positions. Every table position and every
       queued read names a slot that holds its line. The count of a slot is
       the number of queued entries that name it. A slot holds only the data of
       its own line, and every outstanding request names a slot that awaits its
       line. The slot of a released read keeps its line until the capture.
   * - data
     - A captured read holds the data of its own line. A beat written into the
       read's slot at the capture edge counts as wrong data, because the macro
       then reads X.
   * - order
     - Entries reach the output stage in allocation order.
   * - deadlock
     - In every state that is not empty, one cycle with no new entry, both
       ready inputs high and one awaited beat lowers the outstanding work. The
       work is compared level by level: entry in the compare register, queued
       entries and bank-read phases, released entry, occupied credits,
       queued requests, awaited beats. The state after that cycle is also
       checked, so every state drains to empty and no deadlock or livelock
       exists.

.. list-table:: Size of the pipeline model
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - Lanes, lines
     - 2, 3
   * - Recent-line positions, slots
     - 2, 4
   * - Pending queue (head included), request queue
     - 2, 2
   * - Output credits
     - 2

The model leaves out the following, mostly to keep the run within five
minutes:

- A line-crossing attribute is not modelled on its own. It names two lines and
  two slots like an entry whose two reads are on different lines, and that case
  is checked with and without a split bank read.
- The bank mapping and the class pointer of the slot allocation are left out.
  Any entry of two reads may need two bank reads, and a miss takes any free
  slot.
- The pending queue is a FIFO with a head register, without the macro's read
  latency and the prefetch registers.
- The output stage is a count of occupied credits, without the rotate and
  convert stages.
- The fill input is the content of the pin register F0, and beat 1 of a line
  follows its beat 0. The slot protocol model covers both orders.
- Resets, ``INVALIDATE``, MBIST, descriptors and vertex tags are left out.


Results
=======

These figures come from one ``make model`` run on this machine. Other jobs ran
on the host at the same time, so times vary from run to run, while the states
do not.

.. list-table:: Results of ``make model``
   :header-rows: 1
   :widths: 34 14 16 10 26

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``slot_protocol``
     - 75,256
     - 401,524
     - 6 s
     - pass
   * - ``pipeline``
     - 694,532
     - 6,517,982
     - 122 s
     - pass
   * - ``slot_protocol_without_drain``
     - 919
     - 2,572
     - 0 s
     - fails as expected
   * - ``pipeline_without_forwarding``
     - 115
     - 183
     - 0 s
     - fails as expected
   * - ``pipeline_release_without_credit``
     - 448,816
     - 3,583,167
     - 107 s
     - fails as expected

The host had a load of about 8 on 15 cores during the run. The whole run took
4 minutes 44 seconds, and the slowest run used 41% of its limit.

A larger slot protocol model (3 slots, 3 lines, all depths 3, one reset) was
also run once by hand and passed with 545,554 states in 69 s.


Counterexamples
===============

Each variant removes one rule of the specification, and the shortest trace
that Rumur finds becomes a bench case. R1, R2 and C3 are the findings of
*Poyang-VAF design review*.

.. list-table:: Counterexamples and the decisions they forced
   :header-rows: 1
   :widths: 22 48 30

   * - Variant
     - Trace
     - Decision and bench run
   * - without drain (C3, stale fill)
     - A read of line A misses into slot s, and the L2 accepts the request.
       ``rst_n`` is asserted, which clears the unit and the crossbar's queues
       but not the read in the L2, and it is released at once. A read of line B
       misses and takes slot s again. The L2 returns beat 0 of A with slot s,
       and the fill port takes it as data for B.
     - Every read accepted from the unit is drained or cancelled before
       ``rst_n`` is released (integration notes). ``test=core_reset``, with a
       long read across the reset that the L2 model cancels.
   * - without forwarding (R1)
     - An entry reads line A and misses. The next entry also reads A and is
       compared before A is written, so it misses too. Without forwarding it
       allocates A a second time, and A holds two positions and two slots.
     - The allocate stage forwards the new slot of the entry ahead and turns a
       hit on a position that it replaced into a miss. ``test=coalesce``.
   * - release without credit (R2)
     - Three entries read line A in slot s. The first two are captured and
       take both credits, and ``shd_ready`` stays low. The third is released,
       its count falls to 0 and it waits for the bank read. An entry with two
       new lines then replaces both recent lines, so slot s is freed. The next
       read of A misses and takes s again, and the beats of its request can
       overwrite the rows before the waiting read is captured.
     - A head is released only with an output credit, so it reads the banks
       at the next edge, and counts fall at the capture. ``test=backpressure``.

In the R2 trace the slot is taken again for a new request of the same line.
The refill then rewrites the rows, and a beat at the capture edge reads X. With
a new line instead, the waiting read would return that line's bytes. A run with
four lines, made once by hand, failed in the same way after 1,149,962 states
and 123 s, because the same-line trace is still the shortest.

Further checks were made once by hand, each by editing one line or constant of
a model, to see that the properties catch a fault. None of them is in
``make model``.

.. list-table:: Checks made once by hand
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Result
   * - Pipeline, identical lines of one entry not merged
     - fails, no line holds two table positions
   * - Pipeline, forward kept but a hit on a replaced position not turned into
       a miss
     - fails, every queued read names a slot that holds its line
   * - Pipeline, slot freed without a zero count
     - fails, every queued read names a slot that holds its line
   * - Pipeline, head released before its slots are filled
     - fails, a captured read holds the data of its own line
   * - Pipeline, request queue of 1 entry
     - fails, a drain cycle lowers the outstanding work (an entry with two
       misses never allocates)
   * - Pipeline, 3 slots with 4 lines
     - fails, a drain cycle lowers the outstanding work (two misses wait for
       two free slots while the recent lines hold the rest)
   * - Slot protocol, slot freed while reads still name it
     - fails, every queued read names a slot that holds its line
   * - Slot protocol, head released before both beats
     - fails, a released read sees its own line
   * - Slot protocol, L2 never returns beat 1
     - fails, deadlock


Rules the specification must state
==================================

The models needed the following rules. Where the specification already gives
one, the models confirm it.

- Every read accepted from the unit is drained or cancelled before ``rst_n`` is
  released, including reads past the crossbar's queues. With this rule, no beat
  from the crossbar is ever unexpected, so ``FILL_ERROR`` marks a fault outside
  the unit. A core reset clears ``FILL_ERROR``.
- Beats of reads that end while ``rst_n`` is low are dropped by the crossbar's
  return queue, which is held in reset.
- The request queue must hold the misses of one entry (``LANES`` × 2 lines),
  and the slots must number at least the recent-line positions plus the misses
  of one entry (16 + 4 against 64). Otherwise an entry can wait forever for
  room.
- Free slots, room in the request queue and a full pending queue are judged on
  the state before the allocate edge. A release or a request transfer in the
  same cycle makes room only for the next cycle.
- The allocate stage records the positions that the last allocation wrote. The
  record is held while the allocate stage stalls and cleared when the compare
  register is empty. A forward from the entry ahead takes precedence over
  turning a hit into a miss.
- The lines of one entry are resolved against the recent lines as they stood
  before the entry's own inserts, and its misses take the oldest positions in
  lookup order.
- A head whose pieces need two bank reads starts only when a credit is free. It
  stays at the head between the two reads, and it takes the credit and lowers
  its counts at its last capture.
- A released head reads the banks at the next edge, never later.


Limits of the check
===================

The models are written from the specification, not from the RTL, so the bench
runs above must show that the RTL follows the same rules. The sizes are small:
a fault that needs more than two recent-line positions, four slots, two queued
entries or two credits at once is not found. The pipeline's deadlock check
rests on one fixed drain strategy, which shows that a drain exists, not that
every L2 answers. The R2 variant stops when the slot is taken again, so the
wrong data that follows is argued above and not traced to the capture.
