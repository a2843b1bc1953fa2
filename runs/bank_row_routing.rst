================
Bank row routing
================

The eight register files block M1 to M4 along the south edge, so only M5 to
M7 cross the bank row, and the fill data, its rotation by slot and every bank
pin must pass through the four channels between the mirrored pairs.

Run route-1 stopped in global routing with default layer adjustments:

::

    [WARNING GRT-1285] 1361 nets must cross the edge of the area from (42.8, 0.0)
    to (62.1, 32.5) um, but at these settings the router counts 1065 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

With no layer adjustment (route-2) global routing closed, but the placer had
filled the channels with the fill rotation logic (7,770 cells, 1,062 um² in the
bank row). Its wires detoured, setup at global route was -320 ps, and 698
router markers were left, 272 of them where the AHB and index pins touched the
notch and about 420 on M6 over the banks.

For route-3 the four channels got soft placement blockages, which keep the fill
registers and rotation above the banks, placement density went from 0.55 to
0.62, and the pins on the notch edges moved 0.1 um inside the L. The remaining
markers sat at the bank pin edges. Abutting the pairs exactly and keeping the
18.36 um channels (run G) left two.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route overflow
     - Setup at global route
     - Router markers
     - Setup after ECO (SS)
   * - route-1
     - 1361 nets on 1065 tracks
     -
     -
     -
   * - route-2
     - 0
     - -320 ps
     - 698
     - -183.4 ps
   * - route-3
     - 0
     - +16.0 ps
     - 384
     - +22.5 ps
   * - route-G
     - 0
     - +1.0 ps
     - 2
     - +25.1 ps

The two markers left are M4 spacing at bank 7's ``rdata_out[2]`` pin (132.02,
0.37 um), which lies 0.024 um below the macro's own M4 VDD strap. Rerouting the
net in the ECO stage did not clear them. They stay open.
