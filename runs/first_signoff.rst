===================
First sign-off runs
===================

The final layout (run final-2: RTL, constraints and flow of commit 0883b5d,
``make final``) was judged by the sign-off in three parts, because no single
run could finish in the time available.

signoff-1
   The first whole run, on the layout of the build before final-2, was
   stopped after 50 minutes in its ``clocks`` check, whose port audit had
   covered 343 of about 1,030 ports in ``func`` at SS. Its fixes are below.

signoff-main
   ``signoff run signoff/vaf.toml --only`` with every check but ``clocks`` on
   final-2. It ran out of disk space after 25 minutes, because a simulation
   log of the own four-state check grew to 108 GB while that check was being
   written. Checks that finished before that are taken from this run.

signoff-rerun
   The same ``--only`` run for the checks that the full disk stopped, and for
   those that read the RTL, after the assertion change of commit 0883b5d.

.. list-table:: Result by check (final-2)
   :header-rows: 1
   :widths: 20 14 66

   * - Check
     - Run
     - Result
   * - lock, design, rebuilt, placement, size, grid, structure
     - signoff-main
     - pass (46,647 synthesized cells of 100,000 allowed)
   * - equiv, lvs, parasitics, corners, crossings, macros
     - signoff-main
     - pass
   * - slack
     - signoff-main
     - pass, 54 of 54: setup +33.7 ps at SS (func, mbist), +689 ps (scan_shift); hold +34.9 ps at SS, +13.1 ps at FF
   * - bench, coverage, mutants, rtl, gatesim
     - signoff-rerun
     - pass: 12 runs, 90% lines and branches exceeded, 28 of 30 and 19 of 20 mutants caught, 24 of 24 netlist runs (MBIST and its planted faults included)
   * - electrical, drc, power, ir
     - signoff-rerun
     - pass: worst static drop 3.99 mV (0.57%) on VDD and 3.92 mV (0.56%) on VSS against 2.4%
   * - routing
     - signoff-rerun
     - fail: 2 M4 spacing markers at bank 7's ``rdata_out[2]`` pin
   * - antenna, frozen
     - signoff-main
     - not applicable (the kit has no antenna rules, nothing is frozen)
   * - clocks
     - none
     - not judged yet

From the routing report::

    FAIL  routing      5 of 6 items passed
      fail rules/Metal_Spacing/M4: 2 in routing/violations.txt: VDD and _05218_ at
      132.017 0.372 um, _05218_ and inst:u_line_buffer.g_bank[7].u_bank.u_macro at
      132.043 0.348 um

signoff-1 found four faults that were fixed before final-2.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - signoff-1
     - Fix
   * - electrical
     - 19 clock-gate test-enable pins at 0.383 ns against 0.32 ns
     - the flow's shift scenes leave ``scan_en`` and ``scan_mode`` free, so repair sees that net switch (19 of 19 pass)
   * - gatesim
     - 0 of 24: a request-port check fired at 1.414 ns from a random start
     - the bench judges no port before the first reset has acted
   * - power, ir
     - the workload failed on the netlist: the bench checked ``scan_out`` at 0
     - the check is removed, because layout rewires that port
   * - crossings, structure
     - a new synchronizer of the RTL unlisted, ``ahb_htrans[0]`` unread
     - both listed in the configuration with their reasons

The drop map of the sign-off's solution is drawn by ``make check-ir-map
IR_INPUT=build/signoff-rerun/ir`` into ``ir_VDD.png`` and ``ir_VSS.png`` beside
this record, with the ten worst points of each rail in ``ir_worst.csv``. The
worst points lie at the bank channels' mouths, between the bump columns.

Not yet run on final-2: ``clocks`` and a whole run with ``--record``. The
``sdc``, ``constrained`` and ``exceptions`` checks passed in the early run on
the placed design; their result on the final layout comes with signoff-rerun.
