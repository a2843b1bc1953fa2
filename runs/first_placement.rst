===============
First placement
===============

Run place-1 (``make place``) placed the synthesized netlist on the L outline
sized from it, with the grid of the bump plan and 16 scan chains.

.. list-table:: Floorplan and placement (place-1)
   :header-rows: 1
   :widths: 45 30

   * - Figure
     - Value
   * - bounding box, notch, arms
     - 174.15 um, 100.44 um, 73.71 um
   * - L area
     - 20,240 um²
   * - utilization of the L at the floorplan
     - 51.9%
   * - placed cells
     - 51,668 (2.9% SLVT)
   * - scan chains
     - 16 of 708 or 709 flip-flops, 2 lockup latches
   * - bumps over the L
     - 6 VDD, 6 VSS, offset (10, 10) um
   * - setup WNS and TNS at SS, func and mbist
     - +27.8 ps, 0 ps
   * - static drop estimate at TT, 85.3 mW
     - VDD 14.59 mV (2.08%), VSS 13.91 mV (1.99%)

An earlier placement of the same netlist failed the ``mbist`` mode at -58.5 ps
while ``func`` passed. The MBIST write data goes from one register, through
the pattern logic, to all 576 data inputs of the nine register files. Case
analysis holds the MBIST select at 0 in ``func``, so repair in that mode never
saw the path. Placement now repairs both modes as scenes, and the path has
+364 ps.

The first grid, with M5 and M6 straps at 5.4 um, estimated 23.1 mV (3.31%) on
VDD at SS. A power-only M8 and M9 mesh of 1.8 um straps, with a VDD and VSS
pair of M9 straps on each bump column, and M5 at a 1.8 um pitch brought the
estimate to 2.08%. The estimate rests on the timer's assumed activity (fill
inputs at 0.5, index inputs at 0.125) and has no clock tree, so the sign-off's
drop on the workload decides.

``signoff run signoff/vaf.toml --early build/place/placed.def`` ended SIGNOFF
PARTIAL with lock, placement (taps), sdc, constrained and exceptions passing.
