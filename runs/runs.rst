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
   * - g1200-1
     - 1.2 GHz grade trial: patched copy synthesized for 833 ps, release 1.2's scripts, box grown to 174.96 um; placement
     - -101.5
     - -4,973
     -
     -
     -
     -
     - ``grade_1200.rst``
   * - g1200-2
     - g1200-1 with setup repair at high effort; placement
     - -66.2
     - -925
     -
     -
     -
     -
     - ``grade_1200.rst``
   * - g1200-3
     - g1200-2 with synthesis timing the ports against the registers' clock; full flow on the grown box
     - +23.7 (flow)
     - 0
     - +5.5 (flow)
     - 0
     - 0
     -
     - ``grade_1200.rst``
   * - g1200-4
     - g1200-3 with the highest synthesis effort; placement, stopped when the grown box was found
     - +21.8
     - 0
     -
     -
     -
     -
     - ``grade_1200.rst``
   * - g1200-5
     - g1200-3's settings with the box held at final-6's 174.15 um; full flow
     - +9.7
     - 0
     - +5.1
     - 0
     - 0
     - 9,137
     - ``grade_1200.rst``
   * - g1200-6
     - g1200-4's synthesis on the held box; full flow
     - -6.6 (flow)
     - -6.6
     - +5.2 (flow)
     - 0
     - 0
     -
     - ``grade_1200.rst``
   * - signoff-19
     - whole sign-off of g1200-5: every check passed but power, ir and goals (workload named without its period) and record (no row yet)
     - +9.7
     - 0
     - +5.1
     - 0
     - 0
     - 9,137
     - ``grade_1200.rst``
   * - power-g1200-5
     - ``--only power,ir`` on g1200-5 with the workload named as run: 31.95 mW, drop 0.71% on each rail
     -
     -
     -
     -
     -
     -
     - ``grade_1200.rst``
   * - clock-figures-6
     - clock insertion of g1200-5 at SS, TT and FF: clk mean 354.4 ps at SS (final-6, same run of the check: 336.5 ps)
     -
     -
     -
     -
     -
     -
     - ``integration.rst`` (doc)
   * - correlation-5
     - hold slack of g1200-5 under each stage's parasitics against signoff-19: FF global routes 7.2 ps, extracted 4.2 ps
     -
     -
     - +5.1
     -
     -
     -
     - ``grade_1200.rst``
   * - census-11
     - hold census of g1200-5: failed on a repair round taken back, then 1,343 hold buffers
     -
     -
     - +4.8 (flow)
     -
     -
     - 9,137
     - ``grade_1200.rst``
   * - repro-1
     - release 1.2's base and ECO rebuilt with release 1.3's scripts: final-6 and nan-eco-3 byte for byte the same
     - +30.8 (flow)
     - 0
     - +4.5 (flow)
     -
     -
     - 8,682
     - ``release.rst``
   * - g1200-7
     - g1200-5 with the grade's hold margins of 8 and 5 ps; full flow
     - +9.8
     - 0
     - +5.7
     - 0
     - 0
     - 9,140
     - ``grade_1200.rst``
   * - signoff-20
     - whole sign-off of g1200-7 with ``--record``: SIGNOFF PASS, ``frozen`` passed, 31.95 mW, drop 0.71%
     - +9.8
     - 0
     - +5.7
     - 0
     - 0
     - 9,140
     - ``grade_1200.rst``
   * - census-12
     - hold census of g1200-7 with signoff-20's power: 1,395 hold buffers (55 clock tree, 1,337 route, 3 ECO)
     -
     -
     - +5.5 (flow)
     -
     -
     - 9,140
     - ``grade_1200.rst``
   * - correlation-6
     - hold slack of g1200-7 against signoff-20: FF global routes 6.7 ps, extracted 4.1 ps, within the 8 and 5 ps margins
     -
     -
     - +5.7
     -
     -
     -
     - ``grade_1200.rst``
   * - clock-figures-7
     - clock insertion of g1200-7: clk mean 354.1 ps at SS, 255.9 at TT, 199.0 at FF
     -
     -
     -
     -
     -
     -
     - ``integration.rst`` (doc)
   * - views-6
     - views of both grades with one SDC a mode: the grade's check-views failed, the hand-off SDC moving SS setup by 0.88 ps
     - +11.4
     - 0
     - +5.5
     -
     -
     -
     - ``grade_1200.rst``
   * - views-9
     - views of both grades with one SDC a mode and corner: check-views passed on both, the grade's abstract equal to the 943 ps grade's
     - +11.4
     - 0
     - +5.5
     -
     -
     -
     - ``grade_1200.rst``
   * - signoff-21
     - whole sign-off of g1200-7 with ``--release``: SIGNOFF PASS, ``record`` compared with signoff-20's rows
     - +9.8
     - 0
     - +5.7
     - 0
     - 0
     - 9,140
     - ``grade_1200.rst``
   * - ci-13
     - ``.ci/run`` from clean clones of 6941b4d (14.2 minutes) and e1cb6d6 (25.1 minutes beside signoff-21), both grades side by side
     -
     -
     -
     -
     -
     -
     - ``release.rst``
   * - signoff-22
     - whole sign-off of ``vaf`` (final-6 rebuilt with release 1.3's scripts): SIGNOFF PASS, ``record`` compared with release 1.2's rows
     - +38.7
     - 0
     - +4.1
     - 0
     - 0
     - 8,682
     - ``release.rst``
   * - repro-2
     - release 1.3's release run from a clean clone of a6abb65: final-6, nan-eco-3 and g1200-7 rebuilt, final DEFs and netlists byte for byte the working build's, GDS files equal as layouts
     -
     -
     -
     -
     -
     -
     - ``release.rst``
   * - signoff-23
     - release 1.3's base in the release run, rebuilt final-6: SIGNOFF PASS, ``record`` compared with release 1.2's rows
     - +38.7
     - 0
     - +4.1
     - 0
     - 0
     - 8,682
     - ``release.rst``
   * - census-13
     - hold census of final-6 in signoff-23's own checks: 1,233 hold buffers
     -
     -
     - +4.5 (flow)
     -
     -
     - 8,682
     - ``release.rst``
   * - cone-3
     - the change's cone on final-6 in the release run: the 8 payload registers
     -
     -
     -
     -
     -
     -
     - ``release.rst``
   * - signoff-24
     - release 1.2's ECO in the same run, rebuilt nan-eco-3: SIGNOFF PASS with ``frozen``, ``record`` compared with release 1.2's rows
     - +38.7
     - 0
     - +4.3
     - 0
     - 0
     - 8,682
     - ``release.rst``
   * - census-14
     - hold census of nan-eco-3 in signoff-24's own checks: 1,233 hold buffers
     -
     -
     - +4.5 (flow)
     -
     -
     - 8,682
     - ``release.rst``
   * - signoff-25
     - the 1.2 GHz grade in the same run, rebuilt g1200-7, with ``--record``: SIGNOFF PASS with ``frozen``, rows equal to signoff-20's
     - +9.8
     - 0
     - +5.7
     - 0
     - 0
     - 9,140
     - ``release.rst``
   * - census-15
     - hold census of g1200-7 in signoff-25's own checks: 1,395 hold buffers
     -
     -
     - +5.9 (flow)
     -
     -
     - 9,140
     - ``release.rst``
   * - signoff-26
     - the grade's whole sign-off with ``--release`` on the release run's build: SIGNOFF PASS, ``record`` compared with signoff-25's rows
     - +9.8
     - 0
     - +5.7
     - 0
     - 0
     - 9,140
     - ``release.rst``
   * - views-10
     - views of both grades on the release run's build: check-views passed on both, the compared files equal to views-9's
     -
     -
     -
     -
     -
     -
     - ``release.rst``
   * - ci-14
     - ``.ci/run`` from a clean clone of e5705b8, the release 1.3 commit: passed in 16.7 minutes
     -
     -
     -
     -
     -
     -
     - ``release.rst``
   * - clock-figures-8
     - clock insertion on the release run's build: clk mean at SS 336.4 ps on final-6, 354.0 ps on g1200-7
     -
     -
     -
     -
     -
     -
     - ``release.rst``
   * - bench-before-1
     - bench runs at d272f6d: block-end vertex at edge 18, 1.001 attributes per cycle
     -
     -
     -
     -
     -
     -
     - ``line_carry.rst``
   * - bench-after-1
     - bench runs at d4ac621 after the line-carry mend: edge 14, 2.000 attributes per cycle
     -
     -
     -
     -
     -
     -
     - ``line_carry.rst``
   * - lanes-1
     - ``make check-lanes-1``: edge 18 and 1.000 at ``LANES`` = 1 (26 and 0.500 before the mend)
     -
     -
     -
     -
     -
     -
     - ``line_carry.rst``
   * - carry-compare-1
     - ``make check-carry-compare``: 33 proofs in 18 s, false claim refuted
     -
     -
     -
     -
     -
     -
     - ``line_carry.rst``
   * - ref-final-6
     - final-6 rebuilt at e5705b8 for the frozen floorplan
     - +30.8 (flow)
     - 0
     - +4.5 (flow)
     - 0
     -
     - 8,681.8
     - ``line_carry.rst``
   * - final-7
     - 943 ps grade from the patched copy, box sized from the netlist (174.96 um), not used
     - +16.8 (flow)
     - 0
     - +4.4 (flow)
     - 0
     -
     - 8,791.4
     - ``line_carry.rst``
   * - g1200-inc-1
     - 1.2 GHz grade with an incrementer ahead of the compare, trial
     - +1.3 (flow)
     - 0
     - +5.7 (flow)
     - 0
     -
     - 9,130.0
     - ``line_carry.rst``
   * - final-8
     - 943 ps grade, box held at 174.15 um
     - +24.0 (flow)
     - 0
     - +4.3 (flow)
     - 0
     -
     - 8,759.4
     - ``line_carry.rst``
   * - g1200-8
     - 1.2 GHz grade of the mended RTL
     - +0.2 (flow)
     - 0
     - +6.0 (flow)
     - 0
     -
     - 9,373.0
     - ``line_carry.rst``
   * - signoff-27
     - whole sign-off of final-8 with ``--record``: SIGNOFF PASS
     - +38.1
     - 0
     - +3.7
     -
     -
     - 8,759.4
     - ``line_carry.rst``
   * - signoff-28
     - whole sign-off of g1200-8 with ``--record``: SIGNOFF PASS
     - +9.3
     - 0
     - +3.1
     -
     -
     - 9,373.0
     - ``line_carry.rst``
   * - ci-15
     - ``.ci/run`` from a clean clone of e577d15 (floorplan test mended): passed in 10.9 minutes
     -
     -
     -
     -
     -
     -
     - ``line_carry.rst``
   * - views-11
     - views of final-8 and g1200-8 rebuilt on an empty build: check-views passed on both, abstracts equal
     -
     -
     -
     -
     -
     -
     - ``handoff_views.rst``
   * - clock-figures-9
     - clock insertion of final-8 and g1200-8: clk mean at SS 343.3 ps and 348.4 ps
     -
     -
     -
     -
     -
     -
     - ``line_carry.rst``
   * - signoff-29
     - whole sign-off of final-8 rebuilt at 2d55f18, with ``--record`` at e577d15: SIGNOFF PASS, figures equal to signoff-27's
     - +38.1
     - 0
     - +3.7
     -
     -
     - 8,759.4
     - ``line_carry.rst``
   * - signoff-30
     - whole sign-off of g1200-8 rebuilt at 2d55f18, with ``--record`` at e577d15: SIGNOFF PASS, figures equal to signoff-28's
     - +9.3
     - 0
     - +3.1
     -
     -
     - 9,373.0
     - ``line_carry.rst``
   * - bench-before-2
     - bench alone at d272f6d: coalesce test's two aligned streams at 1.997 attributes per cycle
     - 
     - 
     - 
     -
     -
     - 
     - ``line_carry.rst``
   * - cts-hold-1
     - trial: the grade's clock tree stage setup repair with a -60 ps hold margin: no change (948 hold buffers)
     - 
     - 
     - 
     -
     -
     - 
     - ``line_carry.rst``
   * - cts-hold-2
     - trial: the setup repair's hold buffers taken out at the clock tree stage in both grades; grade 1,263 hold buffers, sign-off slack only; not taken
     - +10.6 (grade)
     - 0
     - +1.7 (grade)
     -
     -
     - 
     - ``line_carry.rst``
   * - ci-16
     - ``.ci/run`` from a clean clone of 4500d41: passed in 8.8 minutes
     -
     -
     -
     -
     -
     -
     - ``line_carry.rst``
