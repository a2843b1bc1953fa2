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
