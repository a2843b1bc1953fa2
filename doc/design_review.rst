========================
Poyang-VAF design review
========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it, and a second reading of the plan added the cases C1
to C5. The table lists each fault that was shown, with its severity, the fix now
in *Poyang-VAF specification* or the reason for none, and the testbench run or
flow run that must show the fix. Their results are recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two lanes missing one new line, or two entries in a row on a line first
       seen one cycle earlier, gave one line two slots and two positions. A hit
       on the oldest line while the entry ahead replaced it read the wrong slot.
     - serious
     - Lines of one entry are merged. The allocate stage forwards the lines
       that the entry ahead inserted and turns a hit on a position that it wrote
       into a miss. A replaced slot stays recent until the counts raised with
       the replacement have landed.
     - ``make model`` (pipeline model, and a variant without forwarding that
       must fail), ``test=coalesce``
   * - R2
     - With ``shd_ready`` low, a released head waited with its count already 0,
       and its slot was reused before the bank read.
     - serious
     - A head is released only with an output credit and reads the banks at the
       next edge. Its counts fall only after the banks have captured its last
       read.
     - ``make model`` (a variant that releases without a credit must fail),
       ``test=backpressure``
   * - R3
     - The eighth attribute of an 8-attribute vertex arrived at edge 15, and at
       edge 19 with ``LANES`` = 1.
     - serious
     - Pipeline with two generate stages and the rotation after the bank read.
       A head-load stage lets the release plan the next head's bank reads from
       flip-flops. The eighth attribute transfers at edge 14, and ``LANES`` = 1
       is not chosen.
     - ``test=latency`` (measured 14)
   * - R4
     - A base written word by word, or enable bits cleared in mid-vertex, gave
       vertices addresses in neither buffer or no ``shd_last``, and every later
       tag was wrong.
     - serious
     - Each descriptor has a staging copy, committed by its format word between
       vertices. The format travels in the queue entry.
     - ``test=descriptors``
   * - R5
     - Three reads need 73 to 91 bits against the 64-bit queue word, and one tag
       per transfer caps ``LANES`` = 3 at 2.67 attributes per cycle.
     - serious
     - ``LANES`` = 3 is not built, and elaboration stops for any value above 2.
       Two 31-bit reads and the last flag fit the queue word.
     - elaboration with ``LANES`` = 3, ``test=workload``
   * - R6
     - Fills owed from before a core reset arrived after their slot was reused
       and overwrote a resident line or completed a new request.
     - serious
     - The crossbar's queues are reset with ``rst_n``. A beat for a slot that
       awaits no data, or a repeated beat, is dropped and sets ``FILL_ERROR``.
     - ``test=core_reset``
   * - R7
     - ``idx_ready``, ``req_valid`` and ``fill_ready`` were still high at the
       edge that cleared the logic behind them, so an index was lost.
     - serious
     - Reset assertion and release are synchronized, and the port handshakes go
       low one edge before the logic enters reset and return one edge after.
     - ``test=core_reset``
   * - R8
     - A fabric reset just after a write request made the core write 0 to
       register 0, and a core reset just after a read acknowledge returned 0
       with OKAY.
     - serious
     - The holding registers for address, write data and read data have no
       reset.
     - ``test=fabric_reset``
   * - R9
     - MBIST on an idle unit left pattern data under resident lines, and during
       traffic it overwrote queue entries, leaked slots and hung.
     - serious
     - MBIST starts only on an idle unit and reports a refused start.
       ``idx_ready`` is low while it runs, and at its end every slot is freed
       and the recent lines are invalidated.
     - ``test=mbist``
   * - R10
     - Eight bank channels left rows of about 8 um beside the macros, which get
       no taps.
     - serious
     - Banks are mirrored in pairs that share four channels of about 18 um, and
       the channel taps are placed by script.
     - ``signoff run --early``, CI floorplan check
   * - R11
     - The macros' own Liberty power of about 5.7 mW each, added to the fixed
       figures, gave about 65 mW against 13 mW.
     - serious
     - The run-time Liberty copies keep the timing and carry no power.
     - ``signoff run --only power`` (13.0 mW of macro power)
   * - R12
     - A strap under a checkerboard column joined VDD and VSS, and with no pad
       or offset the L could hold two bumps or none on a rail.
     - serious
     - M9 runs in VDD and VSS pairs under each column. The counting rule, the
       20 um pad and an offset with at least four bumps per rail and both rails
       in each arm are fixed.
     - bumps-per-rail listing of the power-grid run, early drop estimate,
       ``signoff run`` drop check
   * - M1
     - With one entry in the queue macro behind a stalled head, the prefetch
       read hit the row being written.
     - minor
     - A queue row is never read at the edge it is written, and the entry is
       forwarded.
     - ``test=backpressure``, with X from the macro model on a same-row read
       and write
   * - M2
     - With bank = word mod 8, two float3 streams with 256-byte-aligned bases
       collided in every entry, giving one attribute per cycle.
     - minor
     - Bank = (word + slot) mod 8. Because lines missed together on adjacent
       slots would still collide, consecutive misses are placed 3 slots apart
       modulo 8.
     - ``test=coalesce`` (1.993 attributes per cycle for two aligned float3
       streams)
   * - M3
     - An outline of 161 and 93 um lies off the 0.27 um row grid.
     - minor
     - Every edge lies on the row and site grid (174.15 and 100.44 um in the
       first placement run).
     - CI floorplan check
   * - M4
     - Hold buffers and the clock tree add 1,300 to 2,000 cells to the
       synthesized count.
     - minor
     - They are in the size table, and ``LANES`` is set from the placed count.
     - placed cells of the first placement run (51,668)
   * - M5
     - An index with no enabled descriptor, in the first cycle after a core
       reset, gave no shader transfer, so the tags fell out of step.
     - minor
     - Such an index gives one transfer with no lane valid and ``shd_last``
       high.
     - ``test=descriptors``
   * - M6
     - The MBIST select is never timed, yet it switched next to macro accesses.
     - minor
     - The select rises two idle cycles before the first macro access and falls
       two after the last.
     - ``test=mbist`` (assertion on the sequence)
   * - C1
     - A line-crossing attribute whose second slot is 7 (or 6, for 12 and 16
       bytes) more than its first, modulo 8, needs two rows of one bank. The
       two-cycle rule covered only two reads, so half the attribute was wrong.
     - serious
     - Bank conflicts are checked among all pieces of an entry, both halves of
       one attribute included. The rotator keeps the earlier words, and counts
       fall after the last piece.
     - ``test=coalesce``, ``test=formats``
   * - C2
     - Vertex data rewritten in memory was never fetched again while its line
       stayed among the recent lines, because hits don't reach the L2.
     - serious
     - The ``INVALIDATE`` command with ``INVALIDATE_BUSY``, which software
       issues after changing vertex data.
     - ``test=descriptors``
   * - C3
     - A read from before a core reset that had left the crossbar's queues came
       back after the reset with slot 0 and was taken as data for a new
       request.
     - serious
     - No fix in the block, because a beat carries only its slot. The
       integration notes require every accepted read to be drained or
       cancelled before ``rst_n`` is released.
     - ``test=core_reset``, with long reads cancelled by the L2 model
   * - C4
     - A new base written into staging while a commit waited behind a stalled
       vertex was committed with the old stride and format.
     - serious
     - A write to a descriptor whose commit is pending gets ERROR and changes
       nothing, and ``COMMIT_PENDING`` shows the pending bits.
     - ``test=descriptors``
   * - C5
     - An AHB write in the first cycle after ``hresetn`` rose was missed by the
       slave, which was still in reset, and got OKAY.
     - serious
     - The address phase is captured during the reset's release delay, and its
       data phase waits until the reset ends before the access is performed.
     - ``test=fabric_reset``
