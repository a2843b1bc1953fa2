===============
Trial synthesis
===============

The first synthesis of the full RTL at ``LANES`` = 2 (run synth-1, ``make
synth``) sized the block and chose the lane count. It ran at the SS corner with
LVT, RVT and SLVT cells, registers kept by name and the register files' Liberty
without power.

.. list-table:: Cells by unit (synth-1)
   :header-rows: 1
   :widths: 40 20

   * - Unit
     - Cells
   * - coalescer
     - 6,995
   * - slot tracker
     - 6,807
   * - register file and descriptors
     - 5,583
   * - output stage
     - 4,481
   * - byte rotators (2)
     - 3,721
   * - address generators (2)
     - 3,577
   * - top-level glue
     - 2,558
   * - line buffer datapath
     - 2,358
   * - format converters (2)
     - 2,119
   * - tag FIFO
     - 1,993
   * - request queue
     - 1,964
   * - sequencer
     - 1,894
   * - release, pending queue, MBIST, fill stage, index queue, AHB slave, resets
     - 2,782
   * - total
     - 46,832

From the report::

    cells 46841
    registers 11337
    area 9632.050
    synthesis: 46832 cells, 938 of them SLVT (2.0%)

The placement that followed (run place-1) held 51,668 cells, scan flip-flops,
taps aside, hold and repair buffers included. That is the count nearest the
planned 50,000 cells. One lane would remove one rotator, converter and address
generator (about 4,700 cells by the table) and fail the latency target, so
``LANES`` stays at 2.

.. list-table:: Figures
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Plan
     - synth-1 / place-1
   * - synthesized cells
     - about 53,000
     - 46,832
   * - placed cells
     - about 55,000
     - 51,668
   * - SLVT share
     - at most 35%
     - 2.0% / 2.9%

The units came out smaller than planned for the converters (2,119 against
8,000) and larger for the output stage (4,481 against 2,000, its six 267-bit
entries). Not checked here: area by unit after placement.
