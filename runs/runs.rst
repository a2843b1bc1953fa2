====
Runs
====

Each row is one run of the flow on the full design at ``LANES`` = 2, with
the record that explains it. Slack is setup at SS and hold at FF, with 5% OCV
and the specification's uncertainty. Timing before the clock tree uses ideal
clocks. DRC is the router's count of markers. Area is standard-cell area
without taps, fill and decap.

.. list-table::
   :header-rows: 1
   :widths: 16 14 9 9 9 9 9 10 15

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - synth-1
     - synthesis
     - +2 (estimate)
     - 0
     -
     -
     -
     - 9,632
     - ``trial_synthesis.rst``
   * - place-1
     - placement
     - +27.8
     - 0
     -
     -
     -
     -
     - ``first_placement.rst``
   * - cts-1
     - clock tree
     - -152.9
     -
     - -151.7
     -
     -
     -
     - ``macro_clock.rst``
   * - route-1
     - global route
     -
     -
     -
     - 1361 nets on 1065 tracks
     -
     -
     - ``bank_row_routing.rst``
   * - route-2
     - detailed route
     - -183.4
     - -264.5
     - +13.7
     - 0
     - 698
     -
     - ``bank_row_routing.rst``
   * - route-3
     - detailed route
     - +22.5
     - 0
     - +15.0
     - 0
     - 384
     -
     - ``bank_row_routing.rst``
   * - route-G
     - ECO
     - +25.1
     - 0
     - +12.4
     - 0
     - 2
     -
     - ``bank_row_routing.rst``
   * - signoff-1
     - sign-off, stopped in clocks
     - +47.0
     - 0
     - +12.9
     - 0
     - 2
     -
     - ``first_signoff.rst``
   * - final-2
     - ECO and GDS
     - +25.1
     - 0
     - +13.8
     - 0
     - 2
     - 9,140
     - ``first_signoff.rst``
   * - signoff-main, signoff-rerun
     - sign-off of final-2, without clocks
     - +33.7
     - 0
     - +13.1
     - 0
     - 2
     - 9,140
     - ``first_signoff.rst``
   * - final-3
     - ECO and GDS
     - +25.1
     - 0
     - +13.8
     - 0
     - 0
     - 9,140
     - ``whole_signoff.rst``
   * - signoff-2
     - whole sign-off of final-3, with ``--record``
     - +33.7
     - 0
     - +13.1
     - 0
     - 0
     - 9,140
     - ``whole_signoff.rst``
   * - signoff-3
     - whole sign-off of final-3 at the final commit
     - +33.7
     - 0
     - +13.1
     - 0
     - 0
     - 9,140
     - ``whole_signoff.rst``
   * - signoff-4
     - whole sign-off of final-3 with ``--release``
     - +33.7
     - 0
     - +13.1
     - 0
     - 0
     - 9,140
     - ``whole_signoff.rst``
   * - final-4
     - ECO and GDS, rows clear of the horizontal edges
     - +30.2
     - 0
     - +13.0
     - 0
     - 0
     - 9,055
     - ``handoff_views.rst``
   * - signoff-7
     - whole sign-off of final-4
     - +38.0
     - 0
     - +12.5
     - 0
     - 0
     - 9,055
     - ``whole_signoff.rst``
   * - signoff-8
     - release 1.0: ``make signoff`` and ``make views`` from a clean clone
     - +38.0
     - 0
     - +12.5
     - 0
     - 0
     - 9,055
     - ``release.rst``
   * - signoff-9
     - release 1.0 with ``--release``, same build
     - +38.0
     - 0
     - +12.5
     - 0
     - 0
     - 9,055
     - ``release.rst``
   * - correlation-1
     - hold slack of final-4 under each stage's parasitics against signoff-7
     -
     -
     - +13.0
     -
     -
     - 9,055
     - ``hold_recovery.rst``
   * - hold-A
     - ECO; no hold repair at the tree, margins 5 and 0 ps, hold buffers free, chains restitched
     - +31.6
     - 0
     - +7.4
     - 0
     - 0
     - 8,834
     - ``hold_recovery.rst``
   * - hold-B
     - ECO; hold-A without the restitch
     - +29.0
     - 0
     - +8.0
     - 0
     - 0
     - 8,877
     - ``hold_recovery.rst``
   * - hold-C
     - ECO; scan flip-flops and x1p5 barred, margins 7 and 3 ps, constraints again on global routes
     - +25.7
     - 0
     - +11.0
     - 0
     - 0
     - 8,768
     - ``hold_recovery.rst``
   * - signoff-C
     - sign-off of hold-C, slack, electrical and power only
     - +37.4
     - 0
     - +10.6
     -
     -
     - 8,768
     - ``hold_recovery.rst``
   * - hold-D
     - ECO; hold-C with x1p5 free
     - +36.7
     - 0
     - +10.4
     - 0
     - 0
     - 8,847
     - ``hold_recovery.rst``
   * - hold-E
     - ECO; hold-C with hold repair only under the margin
     - +26.0
     - 0
     - +3.3
     - 0
     - 0
     - 8,674
     - ``hold_recovery.rst``
   * - signoff-E
     - sign-off of hold-E, slack, electrical and power only
     - +38.1
     - 0
     - +3.9
     -
     -
     - 8,674
     - ``hold_recovery.rst``
   * - correlation-2
     - hold slack of hold-E under each stage's parasitics against signoff-E
     -
     -
     - +3.3
     -
     -
     - 8,674
     - ``hold_recovery.rst``
   * - final-5
     - ECO and GDS: hold repaired on the routes to 7 ps and in the ECO to 4 ps, release 1.1's layout
     - +26.0
     - 0
     - +4.4
     - 0
     - 0
     - 8,674
     - ``hold_recovery.rst``
   * - signoff-10
     - whole sign-off of final-5 from a clean clone of a commit not kept; own checks stopped in the census, views failed
     - +38.1
     - 0
     - +4.7
     - 0
     - 0
     - 8,674
     - ``release.rst``
   * - census-4
     - hold census of final-5 with signoff-10's power table
     -
     -
     - +4.4
     -
     -
     - 8,674
     - ``hold_recovery.rst``
   * - clock-figures-3
     - clock insertion of final-5 at SS, TT and FF
     -
     -
     -
     -
     -
     - 8,674
     - ``integration.rst`` (doc)
   * - signoff-11
     - ``make signoff SIGNOFF_ARGS=--record`` and ``make views`` from a clean clone of a commit not kept
     - +38.1
     - 0
     - +4.7
     - 0
     - 0
     - 8,674
     - ``release.rst``
   * - views-3
     - hand-off views of final-5, written in signoff-11
     - +26.0
     - 0
     - +5.1
     -
     -
     - 8,674
     - ``handoff_views.rst``
   * - signoff-12
     - release 1.1 with ``--release`` on signoff-11's build
     - +38.1
     - 0
     - +4.7
     - 0
     - 0
     - 8,674
     - ``release.rst``
   * - signoff-13
     - ``make signoff SIGNOFF_ARGS=--record`` and ``make views`` from a clean clone of a commit not kept, with the same flow as 4a177c6
     - +38.1
     - 0
     - +4.7
     - 0
     - 0
     - 8,674
     - ``release.rst``
   * - signoff-14
     - release 1.1: ``make signoff SIGNOFF_ARGS=--record`` and ``make views`` from a clean clone of 4a177c6; rebuilt final-5
     - +38.1
     - 0
     - +4.7
     - 0
     - 0
     - 8,674
     - ``release.rst``
   * - census-6
     - hold census of final-5 in signoff-14's own checks
     -
     -
     - +5.1
     -
     -
     - 8,674
     - ``release.rst``
   * - views-4
     - hand-off views of final-5, written in signoff-14
     - +26.0
     - 0
     - +5.1
     -
     -
     - 8,674
     - ``handoff_views.rst``
   * - correlation-3
     - hold slack of final-5 under each stage's parasitics against signoff-14
     -
     -
     - +4.4
     -
     -
     - 8,674
     - ``hold_recovery.rst``
   * - hold-path-1
     - ``make hold-path`` on final-5: ``fill_data[289]`` at FF on global routes and extracted wires
     -
     -
     - +1.0, +8.8
     -
     -
     - 8,674
     - ``hold_recovery.rst``
   * - signoff-15
     - release 1.1 with ``--release`` on signoff-14's build
     - +38.1
     - 0
     - +4.7
     - 0
     - 0
     - 8,674
     - ``release.rst``
   * - clock-figures-4
     - clock insertion of final-5 at SS, TT and FF in signoff-14's build, as clock-figures-3
     -
     -
     -
     -
     -
     - 8,674
     - ``integration.rst`` (doc)
   * - census-7
     - ``make hold-census MAX_HOLD_BUFFERS=1000`` on final-5, seen to fail at 1,126 buffers
     -
     -
     - +4.4
     -
     -
     - 8,674
     - ``hold_recovery.rst``
   * - base-1
     - ECO and GDS with 275 spares, the spare flip-flops' clocks left unconnected; the ECO trials' base
     - +28.9
     - 0
     - +4.9
     - 0
     - 0
     -
     - ``spares.rst``
   * - eco-t1
     - ECO trial on base-1: every touched net's wires destroyed
     - +28.9
     - 0
     - +4.9
     - 0
     - 0
     -
     - ``nan_eco.rst``
   * - eco-t2
     - ECO trial on base-1: only nets that lose a pin lose their wires
     - +28.9
     - 0
     - +4.9
     - 0
     - 0
     -
     - ``nan_eco.rst``
   * - eco-t3
     - ECO trial on base-1: signals kept to M2 to M4
     - +22.3
     - 0
     - +4.9
     - 0
     - 0
     -
     - ``nan_eco.rst``
   * - base-2
     - ECO and GDS with every spare input tied
     - +26.9
     - 0
     - +4.3
     - 0
     - 0
     - 8,773
     - ``spares.rst``
   * - signoff-16
     - whole sign-off of base-2: every check passed but the power goal (28.619 mW)
     - +39.1
     - 0
     - +4.6
     - 0
     - 0
     - 8,773
     - ``spares.rst``
   * - census-8
     - hold census of base-2 with signoff-16's power table: 1,968 hold buffers
     -
     -
     - +4.3
     -
     -
     - 8,773
     - ``spares.rst``
   * - nan-eco-1
     - FLOAT16 NaN ECO on base-2, spares taken gate by gate
     - +26.9
     - 0
     - +4.4
     - 0
     - 0
     -
     - ``nan_eco.rst``
   * - cone-1
     - the change's cone on base-2: eight registers differ
     -
     -
     -
     -
     -
     -
     - ``nan_eco.rst``
   * - eco-t6
     - ECO trial on base-2: no global-route capacity on M5 to M7
     - +26.9
     - 0
     - +4.4
     - 0
     - 0
     -
     - ``nan_eco.rst``
   * - nan-eco-2
     - FLOAT16 NaN ECO on base-2, spares paired closest first
     - +26.9
     - 0
     - +4.4
     - 0
     - 0
     -
     - ``nan_eco.rst``
   * - base-3
     - route stage's setup repair on failing paths alone, not kept
     - +31.8
     - 0
     - +4.2
     - 0
     - 0
     -
     - ``spares.rst``
   * - final-6
     - release 1.2's base: hold repaired before setup on the global routes
     - +30.8
     - 0
     - +4.5
     - 0
     - 0
     - 8,682
     - ``spares.rst``
   * - nan-eco-3
     - FLOAT16 NaN ECO on final-6, release 1.2's layout
     - +30.8
     - 0
     - +4.6
     - 0
     - 0
     - 8,682
     - ``nan_eco.rst``
   * - clock-figures-5
     - clock insertion of nan-eco-3 at SS, TT and FF
     -
     -
     -
     -
     -
     -
     - ``integration.rst`` (doc)
   * - signoff-17
     - release 1.2's base: ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 0191fc0, rebuilt final-6
     - +38.7
     - 0
     - +4.1
     - 0
     - 0
     - 8,682
     - ``release.rst``
   * - census-9
     - hold census of final-6 in signoff-17's own checks
     -
     -
     - +4.5
     -
     -
     - 8,682
     - ``release.rst``
   * - cone-2
     - the change's cone on final-6 in the release run
     -
     -
     -
     -
     -
     -
     - ``nan_eco.rst``
   * - signoff-18
     - release 1.2's ECO in the same run, rebuilt nan-eco-3: SIGNOFF PASS with ``frozen``
     - +38.7
     - 0
     - +4.3
     - 0
     - 0
     - 8,682
     - ``release.rst``
   * - census-10
     - hold census of nan-eco-3 in signoff-18's own checks
     -
     -
     - +4.6
     -
     -
     - 8,682
     - ``release.rst``
   * - views-5
     - hand-off views of nan-eco-3 at 8a8363d on the release run's build (at 0191fc0 ``make check-views`` failed on the spares' open outputs)
     - +30.8
     - 0
     - +5.0
     -
     -
     - 8,682
     - ``handoff_views.rst``
   * - correlation-4
     - hold slack of final-6 under each stage's parasitics against signoff-17: extracted optimism 4.6 ps at FF near the worst
     -
     -
     - +4.5
     -
     -
     - 8,682
     - ``hold_recovery.rst``
