============
Hold repair
============

Placement of final-3 ends at 51,561 cells and its final layout holds 59,352,
which the sign-off passes with +33.66 ps of setup at SS and +13.07 ps of hold
at FF. Of the 7,791 cells that the layout gains after placement, 6,606 are
hold buffers. The flow repairs hold to a 15 ps margin on top of the
specification's 8 ps hold uncertainty and 5% OCV. Its dont-use pattern
``*xp*`` also bars the kit's hold buffers (``HB1xp67`` to ``HB4xp67``), so the
repair builds its delay from ``BUFx2`` (5,231) and ``BUFx4`` (1,375). The
figures below come from run census-1, which ran ``flow/hold_census.tcl`` and
``checks/hold_census.py`` on the layout of final-3 and the stage logs of the
build of commit 4963265, and left the layout as it is.

Cells by stage
--------------

A cell's stage is that of the first stage DEF that holds its name, and its
kind follows the names that the flow scripts and the repair give.

.. table:: Cells by stage and kind (census-1 on final-3)

   ==================================  =========  ==========  ============  =========  ====  ======
   Kind                                Placement  Clock tree  Global-route  Fill and   ECO   Final
                                       end                    repair        detailed
                                                                            route
   ==================================  =========  ==========  ============  =========  ====  ======
   Clock buffers                       0          +1,081      0             0          0     1,081
   Hold buffers                        0          +4,218      +2,342        0          +46   6,606
   Repair buffers (slew, load, setup)  3,319      +69         +64           0          0     3,452
   Port buffers                        1,023      0           0             0          0     1,023
   Logic and lockup latches            47,219     -19         -10           0          0     47,190
   Cells                               51,561     +5,349      +2,396        0          +46   59,352
   Fill, decap and taps (not cells)    3,202      0           0             +70,113    -9    73,306
   ==================================  =========  ==========  ============  =========  ====  ======

Design and setup repair add 289 and remove 220 repair buffers in the clock tree
stage, and add 125 and remove 61 on the global routes. The hold buffer
counts equal the sums of the repair's messages in each stage log, which the
census checks::

    cts.log    [INFO RSZ-0032] Inserted 41 hold buffers.
    cts.log    [INFO RSZ-0046] Found 3913 endpoints with hold violations.
    cts.log    [INFO RSZ-0032] Inserted 4177 hold buffers.
    route.log  [INFO RSZ-0046] Found 1020 endpoints with hold violations.
    route.log  [INFO RSZ-0032] Inserted 1967 hold buffers.
    eco.log    [INFO RSZ-0032] Inserted 46 hold buffers.

The route stage's setup repair adds another 375 (66, 11 and 298). The ECO
repairs with a zero margin, and runs only because of two router markers, but
the layout tool still pads 72 endpoints that it finds too close to zero.

Where the hold buffers go
-------------------------

Traced forward through buffers on final-3, the 6,606 buffers reach 5,127
endpoints and no output port. A chain that enters logic is classed by the
endpoints behind it.

.. table:: Endpoints fed by hold buffers (census-1)

   ==========================  =========  =======  =================================================
   Endpoint kind               Endpoints  Buffers  Main units (endpoints, buffers)
   ==========================  =========  =======  =================================================
   Scan SI pins                3,400      3,450    ``u_regfile`` (1,482, 1,340), ``u_output_stage``
                                                   (789, 832), ``u_coalescer`` (367, 409)
   D pins                      1,135      2,468    ``u_fill_stage`` (503, 1,819), ``u_regfile``
                                                   (564, 578), ``u_ahb_slave`` (42, 42)
   D and SI pins of one chain  (above)    519      ``u_regfile`` (513)
   D pins behind logic         506        67       ``u_index_queue`` (92, 57)
   Register-file pins          83         99       ``wdata_in``, ``raddr_in``, ``waddr_in``, ``ren``,
                                                   direct and behind logic
   Scan enable                 3          3        ``u_regfile``
   ==========================  =========  =======  =================================================

The registers with the most buffered endpoints are the SI pins of
``u_output_stage.g_row[*].stored`` (768) and of the descriptor table's
``base`` (394) and ``staged_base_low`` (280), and the D pins of
``u_fill_stage.beat_word`` (495). Register outputs start 3,957 of the chains,
input ports 1,892 and logic 757. Of the port chains, 1,792 start at
``fill_data``, whose minimum input delay is 0 at the mean clock arrival, and
the fill stage's D pins take 3.6 buffers each. A scan path at FF, from the
census's path report::

    186.68 v u_sequencer.sequence_stride[24]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    204.48 v hold9366/Y (BUFx2_ASAP7_75t_R)
    204.53 v u_regfile.g_descriptor[12].stride[8]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
     15.48   slack (MET)

Chain order follows placement, and no SI endpoint shares a clock net with
the register that launches it (0 of 3,389). The capture clock's early arrival
at FF is -3.9 to +7.6 ps from the launch clock's (10th to 90th percentile),
so the buffers pay for the margin and for the early and late spread below
the common clock path, not for skew. The final design's worst hold path is an SI path without a
buffer, ``rot_attr[1]`` to ``held_word[161]`` in ``g_lane_back[1]``, at
+13.77 ps.

Flow and sign-off figures
-------------------------

.. table:: Hold WNS at FF by stage (build of 4963265, signoff-2, census-1)

   ================================================  ==================  ==================================
   Where                                             Parasitics          Hold WNS
   ================================================  ==================  ==================================
   Clock tree, before and after repair to 15 ps      placement estimate  -27.0 ps, +14.9 ps
   Global route, before and after repair to 15 ps    global routes       -22.5 ps, +15.0 ps
   Routed, and final after the ECO                   extracted           +13.8 ps, +13.77 ps (``func_fast``)
   Sign-off                                          the sign-off's own  +13.07 ps
   ================================================  ==================  ==================================

Extraction takes 1.2 ps from the worst slack of the global routes, and the
sign-off another 0.7 ps, so the sign-off sees about 1.9 ps less than the
repair aimed at. A repair margin of 5 ps would leave about 3 ps at the
sign-off. The clock tree stage repairs on estimates that the global routes
turn into -22.5 ps, and its 4,218 buffers are placed before the clock wires
are known. Each buffer adds 11 to 20 ps at FF (10th to 90th percentile),
so the buffered endpoints end at +15.4 ps and more, with a median of
+27.2 ps.

Recovery
--------

For each margin, the census counts the hold buffers whose delay fits in the
slack above the margin at every endpoint they feed, and takes each counted
buffer's delay off those endpoints. Loads and slews are not timed again, and
a new repair would place other buffers, so these are estimates. Power sums
the buffers' rows of signoff-6's per-instance table at TT over the
workload's peak window (15.88 mW of cells, besides the 13 mW of fixed
register-file figures).

.. table:: Hold buffers that the timing of final-3 does not need (census-1)

   ======  =========  =====  =======  =======================
   Margin  Removable  Kept   Area     Power (signoff-6 table)
   ======  =========  =====  =======  =======================
   15 ps   1,446      5,160  110 um²  0.21 mW
   10 ps   2,867      3,739  219 um²  0.29 mW
   5 ps    4,314      2,292  332 um²  0.38 mW
   0 ps    5,228      1,378  411 um²  0.46 mW
   ======  =========  =====  =======  =======================

All hold buffers take 522 um² (5.7% of the 9,140 um² of cells), 0.81 mW
(5.1% of the cells' power and 2.8% of the block's 28.9 mW) and 1.0% of the
leakage. Most of their power is internal, and the buffers on SI pins switch
whenever the launching register does, in functional operation too. The
census's own ``report_power`` at TT takes the drop estimate's propagated
port activity (``fill_*`` at 0.5, ``idx_*`` at 0.125) and gives 2.21 of
71.9 mW, a total 4.5 times the workload's, so it serves for shares only.

A recovery would change these, in order of certainty:

- Repair hold to 5 ps, at the route stage only, which saves about 4,300
  cells (7.3% of the final count), 332 um² and 0.38 mW, and leaves the
  clock tree stage to repair setup.
- Release ``HB1xp67`` to ``HB4xp67`` from the dont-use list. The kit's RVT
  Liberty at FF gives ``HB4xp67`` a rise delay of 41 ps at 5 ps slew and
  1.44 fF, against 13 ps for a ``BUFx2``, at 1.4 times the area, so the
  2,292 buffers kept at 5 ps (33.9 ns in all) would become roughly 830 such
  cells. Their weak drive on long wires is untried.
- Stitch each scan chain within clock leaves after the tree is built, so that
  the common clock path reaches the leaf and most of the 3,450 SI buffers
  can go. This is not estimated. Skewing the clock to the SI paths would gain
  little, since their clock arrivals already differ by a few picoseconds.

Final-4
-------

The floorplan change that keeps rows off the die's horizontal edges rebuilt
the layout as final-4, which is the released layout. Run census-2 took the
same census on it, with the per-instance power of signoff-7. The repair
follows the same pattern with 629 fewer hold buffers, and the sign-off's hold
is 0.45 ps below the flow's final figure instead of 0.7 ps.

.. table:: Final-3 (census-1) against final-4 (census-2)

   ===================================  ==================  ==================
   Figure                               final-3             final-4
   ===================================  ==================  ==================
   Cells at placement end, final        51,561, 59,352      51,657, 58,531
   Clock buffers                        1,081               844
   Hold buffers, clock tree             4,218               3,465
   Hold buffers, global-route repair    2,342               2,420
   Hold buffers, ECO                    46                  92
   Hold buffers in all                  6,606               5,977
   Endpoints: scan SI, D pins           3,400, 1,135        2,786, 1,018
   Hold at FF: routed, final, sign-off  +13.8, +13.77,      +6.8, +13.0,
                                        +13.07 ps           +12.55 ps
   Hold buffers' area                   522 um² (5.7%)      479 um² (5.3%)
   Hold buffers' power at TT            0.81 mW (2.8%)      0.95 mW (3.3%)
   Removable at a 5 ps margin           4,314, 0.38 mW      3,999, 0.51 mW
   ===================================  ==================  ==================

The fill stage's ``beat_word`` registers behind ``fill_data`` still take the
most buffers on D pins (2,091 on 515 endpoints), and the SI pins of the
output stage's rows and the descriptor table's ``base`` and
``staged_base_low`` the most on scan paths. The recovery above applies to
final-4 in the same way.

Running the census
------------------

``make hold-census`` runs the layout script on the final database and then the
log check, which parses the four stage logs and stops on an unparsed or
missing repair message or on a count that the layout does not match. Its
tables go to ``build/hold_census/``. ``POWER_TABLE`` names a sign-off run's
per-instance table for the power column and ``SIGNOFF_FIGURES`` its figures
(census-1 read those of signoff-6, census-2 those of signoff-7). On a copy of
the clock tree log whose repair message reads ``Inserted 4177 hold buffer
cells``, the check fails with ``cts.log:205: unparsed RSZ-0032 line``, and
without that message with ``no RSZ-0032``. The layout script fails with ``no
.../final.def`` on a folder without the layout.

Not checked: no repair was run with a smaller margin or with the hold
buffers released, so the savings are estimates on the final timing. The
workload's activity was not reproduced by the census, and the power column
rests on signoff-6's table. The scan stitching change is not estimated.

Release 1.1
-----------

Release 1.1 made the recovery that this record estimates, in one flow change:
hold is repaired on the global routes and in the ECO only, to margins
measured against the sign-off, with the kit's hold buffers, and the scan
chains follow the clock tree's leaves. Final-5 holds 1,126 hold buffers and
8,674.2 um² of cells. ``hold_recovery.rst`` gives the runs and figures.
