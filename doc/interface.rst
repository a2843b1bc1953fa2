====================
Poyang-VAF interface
====================

The unit takes vertex indices on the index port, asks the L2 crossbar for
128-byte lines on the line request port, takes the lines back in two 64-byte
beats on the fill port and delivers FP32 attributes on the shader input port.
These ports run on ``clk``. Software programs the descriptor table and runs
MBIST through an AHB-Lite slave on ``hclk``. The design behind these ports is
given in *Poyang-VAF specification*.


Ports
=====

Widths are given for the parameter ``LANES``, which is 2.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 18 10 10 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``hclk``
     - in
     - 1
     - AHB fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low, asserted asynchronously and released
       synchronously to ``hclk``

.. list-table:: Index input
   :header-rows: 1
   :widths: 18 10 10 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``idx_valid``
     - in
     - 1
     - an index is offered
   * - ``idx_index``
     - in
     - 32
     - vertex index, unsigned
   * - ``idx_tag``
     - in
     - 16
     - vertex tag, returned on ``shd_tag``
   * - ``idx_ready``
     - out
     - 1
     - registered

.. list-table:: Line request
   :header-rows: 1
   :widths: 18 10 10 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``req_valid``
     - out
     - 1
     - registered
   * - ``req_line``
     - out
     - 41
     - line address, byte address bits 47:7, registered
   * - ``req_slot``
     - out
     - 6
     - slot that the fill must name, registered
   * - ``req_ready``
     - in
     - 1
     - the crossbar takes the request

.. list-table:: Fill return
   :header-rows: 1
   :widths: 18 10 10 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``fill_valid``
     - in
     - 1
     - a beat is offered
   * - ``fill_slot``
     - in
     - 6
     - slot of the line
   * - ``fill_beat``
     - in
     - 1
     - 0 for bytes 0 to 63 of the line, 1 for bytes 64 to 127
   * - ``fill_data``
     - in
     - 512
     - byte k of the beat at bits 8k + 7 to 8k
   * - ``fill_ready``
     - out
     - 1
     - registered, low only around a core reset

.. list-table:: Shader input
   :header-rows: 1
   :widths: 18 10 10 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``shd_valid``
     - out
     - 1
     - registered
   * - ``shd_data``
     - out
     - 256
     - lane l at bits [l × 128 +: 128], and within a lane component c (x, y, z,
       w) at bits [c × 32 +: 32]
   * - ``shd_lane_valid``
     - out
     - 2
     - lane l holds an attribute
   * - ``shd_attr``
     - out
     - 8
     - descriptor number of lane l at bits [l × 4 +: 4]
   * - ``shd_tag``
     - out
     - 16
     - tag of the vertex
   * - ``shd_last``
     - out
     - 1
     - last transfer of the vertex
   * - ``shd_ready``
     - in
     - 1
     - the shader input takes the transfer

.. list-table:: AHB-Lite slave (on ``hclk``)
   :header-rows: 1
   :widths: 18 10 10 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size, word only
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - the bus's ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - this slave's ready, registered
   * - ``ahb_hrdata``
     - out
     - 32
     - read data, registered
   * - ``ahb_hresp``
     - out
     - 1
     - OKAY (0) or ERROR (1), registered

.. list-table:: Scan
   :header-rows: 1
   :widths: 18 10 10 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - shift enable and test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     - test mode, read only by the clock-gate wrapper
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs

The chains are stitched after placement, so in the RTL ``scan_in`` is unused and
``scan_out`` is tied to 0.


Transfers
=========

On every valid and ready pair, a transfer happens at a rising ``clk`` edge at
which both are high. Once valid is high, it stays high with a stable payload
until the transfer. The unit keeps this rule on ``req_*`` and ``shd_*``, and the
blocks around it must keep it on ``idx_*`` and ``fill_*``.

Index input
-----------

The unit takes one index per cycle into a two-entry queue. ``idx_ready`` is low
while the queue is full, while MBIST runs and around a core reset.

Line requests and fills
-----------------------

Every miss gives one line request, in the order in which the misses occur. The
L2 crossbar answers each request with two beats that carry its slot on
``fill_slot``. The two beats of a line and the beats of different lines can
arrive in any order and interleave freely, at any time after the request, and
one beat can arrive every cycle. The unit never holds back a fill, so
``fill_ready`` is low only around a core reset. A slot awaits data from the
moment its miss is allocated, so a beat that arrives before its request transfer
is accepted too.

Shader transfers
----------------

Each vertex gives max(1, ⌈E / ``LANES``⌉) shader transfers, where E is the number
of enabled descriptors. Its enabled descriptors are delivered in ascending
order, ``LANES`` per transfer, with lane 0 carrying the lower one. The last
transfer of the vertex has ``shd_last`` high. Transfers leave in index order,
and every transfer of a vertex carries that vertex's ``shd_tag``. A lane without
an attribute has ``shd_lane_valid`` low, data 0 and ``shd_attr`` 0.

For example, with descriptors 0, 2 and 5 enabled, a vertex gives two transfers.
The first carries descriptor 0 in lane 0 and descriptor 2 in lane 1, and the
second carries descriptor 5 in lane 0, with lane 1 empty and ``shd_last`` high.


Descriptors
===========

Each of the 16 descriptors has a 48-bit base, a 16-bit stride, a 16-bit offset, a
4-bit type, a 2-bit count (components minus one) and an enable bit. The byte
address of attribute d of index i is

   address = (base + i × stride + offset) mod 2^48

with i, stride and offset unsigned. The attribute occupies the bytes from that
address up, and its size is given in Formats. An attribute whose bytes cross a
128-byte boundary takes its first bytes from line address[47:7] and the rest
from the next line, modulo 2^41.


Formats
=======

Every attribute is delivered as four FP32 components.

.. list-table:: Types
   :header-rows: 1
   :widths: 10 22 13 55

   * - Type
     - Name
     - Element bytes
     - Element x converted to FP32
   * - 0
     - UNORM8
     - 1
     - x / 255
   * - 1
     - SNORM8
     - 1
     - max(x / 127, −1.0), x signed
   * - 2
     - UINT8
     - 1
     - x
   * - 3
     - SINT8
     - 1
     - x, signed
   * - 4
     - UNORM16
     - 2
     - x / 65535
   * - 5
     - SNORM16
     - 2
     - max(x / 32767, −1.0), x signed
   * - 6
     - UINT16
     - 2
     - x
   * - 7
     - SINT16
     - 2
     - x, signed
   * - 8
     - FLOAT16
     - 2
     - exact widening
   * - 9
     - FLOAT32
     - 4
     - passed bit for bit
   * - 10
     - UNORM10_10_10_2
     - 4 in all
     - x = bits 9:0, y = bits 19:10, z = bits 29:20, each / 1023, and
       w = bits 31:30 / 3
   * - 11 to 15
     - reserved
     - 4
     - treated exactly as FLOAT32

The conversion follows these rules:

- An attribute has count + 1 elements, and its size is the element bytes times
  count + 1. Type 10 is always 4 bytes with four components, whatever the count.
- Elements are little endian, and component x is the element at the lowest
  address.
- A result that isn't exact is the FP32 value nearest the exact quotient, with
  ties to even. Note that x / (2^n − 1) is never a tie. In binary it is 0.xxx…
  with the n-bit pattern x repeating, so its mantissa is the repeated pattern
  after the leading one, rounded up when the next pattern bit is 1.
- Integer and normalized types never give −0.0, so a code of 0 gives +0.0. The
  most negative SNORM code gives −1.0, like the code above it.
- FLOAT16 widening is exact. Subnormals become normal FP32 values, and zeros
  and infinities keep their sign. A quiet NaN keeps its sign with its 10-bit
  payload in FP32 mantissa bits 22:13 and zeros below.
- A signaling NaN (exponent 31, fraction bit 9 clear, fraction nonzero) is
  quieted, as IEEE 754-2019 requires of a conversion between formats
  (sections 6.2 and 7.2). It keeps its sign, mantissa bit 22 is set, and
  fraction bits 8:0 go to mantissa bits 21:13. FLOAT16 0x7C01 gives
  0x7FC0_2000, and 0xFE01 gives 0xFFC0_2000. Release 1.2 is the first to
  quiet. Releases 1.0 and 1.1 keep a signaling NaN signaling (0x7C01 gives
  0x7F80_2000).
- FLOAT32 and the reserved types pass every bit unchanged, NaN payloads
  included.
- Components beyond count + 1 read x = 0.0, y = 0.0, z = 0.0 and w = 1.0
  (0x3F80_0000).

For example, UNORM8 1 gives 0x3B80_8081, SNORM8 0x80 gives 0xBF80_0000, UINT16
65535 gives 0x477F_FF00 and FLOAT16 0x0001 gives 0x3380_0000.


Registers
=========

The registers are 32-bit words at byte addresses ``ahb_haddr[11:0]``. Descriptor
d (0 to 15) takes the four words from 0x100 + 16d.

.. list-table:: Register map
   :header-rows: 1
   :widths: 15 22 25 38

   * - Address
     - Name
     - Access
     - Reset value
   * - 0x000
     - ``ID``
     - read-only
     - 0x5641_4600 + ``LANES`` (0x5641_4602)
   * - 0x004
     - ``CONTROL``
     - write-only, reads 0
     - 0
   * - 0x008
     - ``STATUS``
     - read-only, bits 4, 6 and 7 write 1 to clear
     - 0x0000_0001
   * - 0x00C
     - ``MBIST_FAIL``
     - read-only
     - 0
   * - 0x010
     - ``COMMIT_PENDING``
     - read-only
     - 0
   * - 0x100 + 16d
     - ``DESC_BASE_LO``
     - read-write
     - 0
   * - 0x104 + 16d
     - ``DESC_BASE_HI``
     - read-write
     - 0
   * - 0x108 + 16d
     - ``DESC_STRIDE``
     - read-write
     - 0
   * - 0x10C + 16d
     - ``DESC_FORMAT``
     - read-write, commits descriptor d
     - 0

.. list-table:: Fields
   :header-rows: 1
   :widths: 20 10 22 48

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``CONTROL``
     - 0
     - ``INVALIDATE``
     - 1 requests invalidation of all recent lines
   * - ``CONTROL``
     - 1
     - ``MBIST_START``
     - 1 requests an MBIST run
   * - ``STATUS``
     - 0
     - ``IDLE``
     - no index queued, pipeline and queue empty, no request queued, no fill
       awaited, output stage empty and MBIST not running
   * - ``STATUS``
     - 1
     - ``INVALIDATE_BUSY``
     - an invalidation is requested and not yet taken
   * - ``STATUS``
     - 2
     - ``COMMIT_BUSY``
     - some descriptor has a commit pending
   * - ``STATUS``
     - 3
     - ``MBIST_BUSY``
     - MBIST runs
   * - ``STATUS``
     - 4
     - ``MBIST_DONE``
     - sticky, a run has ended
   * - ``STATUS``
     - 5
     - ``MBIST_PASS``
     - no macro failed in the last run, valid while ``MBIST_DONE`` is set
   * - ``STATUS``
     - 6
     - ``MBIST_REFUSED``
     - sticky, a start was refused
   * - ``STATUS``
     - 7
     - ``FILL_ERROR``
     - sticky, a beat was dropped
   * - ``MBIST_FAIL``
     - 8:0
     - fail bits
     - macro failed in the last run (bits 0 to 7 the line-buffer banks, bit 8
       the queue macro), cleared when a run starts and set during the run as
       each failure is found
   * - ``COMMIT_PENDING``
     - 15:0
     - pending bits
     - bit d is set while descriptor d has a commit waiting
   * - ``DESC_BASE_LO``
     - 31:0
     - base[31:0]
     -
   * - ``DESC_BASE_HI``
     - 15:0
     - base[47:32]
     -
   * - ``DESC_STRIDE``
     - 15:0
     - stride
     - bytes between indices
   * - ``DESC_STRIDE``
     - 31:16
     - offset
     - bytes from base to the attribute
   * - ``DESC_FORMAT``
     - 3:0
     - type
     - see Formats
   * - ``DESC_FORMAT``
     - 5:4
     - count
     - components minus one
   * - ``DESC_FORMAT``
     - 8
     - enable
     - the descriptor is fetched

Bits not listed read 0 and ignore writes.

Descriptor writes go to descriptor d's own staging copy. The write to
``DESC_FORMAT`` marks d's commit pending. At the next edge between vertices the
unit copies every pending staging descriptor into the committed table at once
and clears the pending bits. Reads of descriptor words return the committed
table, so a written value reads back only after its commit.

An invalidation makes all recent lines invalid at one edge, and its timing is
given under Collisions. An MBIST run starts only when ``IDLE`` is set. It frees every slot and invalidates the recent lines
at its end, then sets ``MBIST_DONE``, and ``MBIST_FAIL`` and ``MBIST_PASS`` hold
its result.


Register access
===============

A transfer is captured when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are high at an ``hclk`` edge. IDLE and BUSY transfers get a zero-wait OKAY. Every
other access is performed in the core domain, so its data phase has wait
states. Their number depends on the phase of the two clocks and is not fixed,
and a testbench must not depend on it. An ERROR is the usual two-cycle response.

.. list-table:: Responses
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Response
   * - Word access to a mapped register
     - OKAY, with read data for a read
   * - ``ahb_hsize`` other than word (3'b010)
     - ERROR, nothing changes
   * - Unmapped address
     - OKAY, reads 0, writes are ignored
   * - Write to a read-only register
     - OKAY, the write is ignored

A word access with ``ahb_haddr[1:0]`` not zero, which AHB-Lite doesn't allow,
gets ERROR. A write to a descriptor whose commit is pending and any access
during a core reset get ERROR, as given under Collisions. An access that gets
ERROR has no effect, whatever its cause. It changes no register and requests no
commit or command. A sticky bit that is cleared and set again at one edge stays
set.


Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. The exact
edges of the port handshakes and of ``ahb_hreadyout`` are given in
*Poyang-VAF specification*, section Reset synchronizers and timing. A core reset
discards every index, request and attribute in flight.


Collisions
==========

The table gives the outcome wherever requests can meet on one address or
resource. Where it says that the order is free, a testbench must accept every
outcome named.

.. list-table:: Collisions and outcomes
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two lanes of one entry on one line
     - One slot and at most one request. The lanes share the line's reads.
   * - Two lanes of one entry on one bank at the same row
     - One bank read serves both, and no cycle is lost.
   * - Two lanes of one entry on one bank at different rows
     - The entry takes one more bank-read cycle for each further row. Data and
       order are unchanged.
   * - A line crossing
     - Both lines are looked up, each hits or misses on its own, and up to two
       requests go out. The entry waits for both lines. If both halves need one
       bank at different rows, the entry takes one more cycle, and the data is
       unchanged.
   * - A hit on a line whose fill is outstanding
     - The read takes that line's slot and no request goes out. It is delivered
       six edges after the fill transfer of the later beat, and one edge more
       for each further bank-read phase, unless an older entry, the output
       credits or ``shd_ready`` hold it back.
   * - A line requested again after it left the recent lines, while its old
       slot still has reads
     - The line gets a new slot and a new request. Reads queued on the old slot
       are served from it.
   * - Beats of one or several slots in any order
     - Every order is accepted. An entry is delivered when all its lines have
       both beats, and entries still leave in index order.
   * - A beat for a slot that awaits no data (free, or with both beats in)
     - The beat writes nothing and changes no state, and ``FILL_ERROR`` is set.
       ``fill_ready`` stays high.
   * - A repeated beat for a slot that still awaits its other beat
     - The beat writes nothing, the first beat's data is kept, and
       ``FILL_ERROR`` is set.
   * - A descriptor write while indices are in flight
     - Every vertex uses one committed table throughout. A vertex whose index is
       transferred after the ``DESC_FORMAT`` write's OKAY uses the new
       descriptor. An earlier index can use the old or the new one, and the
       order is free, but once a vertex uses the new descriptor every later one
       does.
   * - Several descriptors rewritten in turn
     - A vertex boundary can fall between their ``DESC_FORMAT`` writes, so a
       vertex can see some updated and others not. Hold back indices while you
       change several descriptors that belong together.
   * - A write to descriptor d while its commit is pending
     - ERROR, and d's staging copy is unchanged. Writes to other descriptors are
       taken into their own staging copies.
   * - An index with no enabled descriptor
     - One transfer with no lane valid, ``shd_last`` high and the index's tag,
       also in the first cycle after a core reset.
   * - ``INVALIDATE``
     - Taken at the next vertex boundary once the front of the pipeline is
       empty. Every vertex whose index is transferred after the write's OKAY
       misses on every line that was recent before. Lines with fills
       outstanding keep their slots until their queued reads complete.
       ``INVALIDATE_BUSY`` is high from the write until the invalidation edge.
   * - ``INVALIDATE`` while ``INVALIDATE_BUSY`` is high
     - Merged into the pending invalidation.
   * - ``INVALIDATE`` and a commit pending at one boundary
     - Both are taken before the next vertex starts.
   * - ``MBIST_START`` while ``IDLE`` is low, MBIST running included
     - Refused. ``MBIST_REFUSED`` is set and nothing else happens.
   * - ``MBIST_START`` and an index transfer at one edge
     - Either the index is taken and the start is refused, or MBIST starts and
       ``idx_ready`` stays low until it ends. The order is free.
   * - ``INVALIDATE`` and ``MBIST_START`` in one write
     - Both are requested, and the start is judged on ``IDLE`` as usual. The
       order is free.
   * - An AHB access during a core reset
     - ERROR, and the access has no effect. The AHB side sees the core in reset
       from at most four ``hclk`` periods after the core logic enters reset
       until at most four ``hclk`` periods after it leaves.
   * - An AHB access in the first ``hclk`` cycle after ``rst_n`` rises
     - ERROR, because the core logic is still in reset, and the access has no
       effect. A write there never reaches the descriptor table.
   * - An access cut off by a core reset
     - OKAY, with the data read before the reset, if the AHB side sees the
       acknowledge first, and ERROR otherwise. The order is free. The access is
       never performed after the reset.
   * - An access cut off by a fabric reset
     - If its request was raised, the core performs it with its own address and
       data, and otherwise it is not performed. The order is free. No access is
       ever performed with an address or data that the master did not issue.
   * - The first AHB access after ``hresetn`` rises
     - Captured while the fabric logic is still in reset. Its data phase keeps
       ``ahb_hreadyout`` low until that reset ends, and then the access is
       performed with the usual response. If the AHB side then sees the core in
       reset, the access gets ERROR and has no effect.
   * - A beat during MBIST
     - No slot awaits data, so the beat is dropped and ``FILL_ERROR`` is set.
   * - ``shd_ready`` held low
     - Fills are still accepted. Indices and requests go on until the queue, the
       slots or the output credits run out. At most 64 vertices are started and
       not yet ended on the shader port, and the index queue holds two more
       indices.
   * - ``req_ready`` held low
     - The request queue holds 8 requests. An entry whose misses don't fit holds
       the front of the pipeline, and every later entry waits behind it.
