===============================
FLOAT16 NaN quieting as an ECO
===============================

Release 1.2 changes one function on the frozen base layout final-6, in metal
only, with the spare cells that final-6 carries (layout nan-eco-3). FLOAT16 widening now quiets a
signaling NaN. A half with exponent 31 and a nonzero fraction gives an FP32
NaN with its sign, mantissa bit 22 set and fraction bits 8:0 in mantissa bits
21:13, as IEEE 754-2019 requires of a conversion between formats (sections 6.2
and 7.2). FLOAT16 0x7C01 gives 0x7FC0_2000 (release 1.1: 0x7F80_2000), and
0x7E00 still gives 0x7FC0_0000.

The RTL, model and testbench changes are the patch
``eco/float16_nan_quiet.patch``, which make applies to a copy of the sources
in ``build/patched``. The RTL change is one statement of the converter's first
stage. The ECO is ``flow/nan_eco.tcl`` (``make nan-eco``), run on the base's
final database, and its sign-off configuration is ``signoff/vaf_eco.toml``.
Runs nan-eco-1 and nan-eco-2 were made on base-2 (``spares.rst``), the
first with spares picked gate by gate and the second, as committed, with them
paired closest first. nan-eco-3 is the same script on final-6, built in the
release run and, byte for byte the same, in the working build. The figures
below are nan-eco-3's unless a run is named.

Cone
----

``make eco-cone`` gives the sign-off's equivalence check the base's final
netlist against the patched synthesis (cone-1 on base-2, and cone-2 on final-6
in the release run, with the same list). The check fails, as it
must, and its list of points that are not proved holds exactly the eight
payload registers of mantissa bit 22 and the two lockup latches that only a
layout has::

    differs registers g_lane_back[0].u_convert.stage_payload[118]
    differs registers g_lane_back[0].u_convert.stage_payload[22]
    differs registers g_lane_back[0].u_convert.stage_payload[54]
    differs registers g_lane_back[0].u_convert.stage_payload[86]
    differs registers g_lane_back[1].u_convert.stage_payload[118]
    differs registers g_lane_back[1].u_convert.stage_payload[22]
    differs registers g_lane_back[1].u_convert.stage_payload[54]
    differs registers g_lane_back[1].u_convert.stage_payload[86]
    only in the final netlist: scan_lockup_12_0
    only in the final netlist: scan_lockup_12_1

``eco/cone.py`` holds that list to the eight registers, and fails on
``tests/cases/cone_points_extra.txt``, the same list with a ninth register
added. The equivalence tool of ``tools/`` could not name the differing
registers: on the base's netlist against the patched RTL it ends undecided
(exit 2) after about 280 s, with every output downstream of the change listed.

Mapping
-------

The next state of each register becomes ``old | X``, as the specification's
section on metal-only changes derives. The gates are 3 a lane and 17 a
component, 142 in all (66 ``NAND2x1``, 50 ``NOR2x1``, 18 ``INVx1``, 8
``AOI22x1``). Every gate sits on a spare of its own lane's converter groups.

.. list-table:: Spares used, by group (nan-eco-3)
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - Used
     - Of
   * - ``convert0_0`` to ``convert0_3``
     - 16, 20, 20, 19
     - 22 each
   * - ``convert1_0`` to ``convert1_3``
     - 19, 20, 17, 11
     - 22 each
   * - general and density groups
     - 0
     - 11 each

``runs/nan_eco_spares.tsv``, written by the ECO script, lists each gate with
its spare, the nets that each input pin joins, its output net and its
distance from the point of the logic that it serves (the mean of the
registers that it reads, or the register that it feeds). The distance is 7.7
um on average and at most 23.5 um (``nan_eco_1_0_e23``). In nan-eco-1, which
took the spares gate by gate, lane 1's last ``AOI22`` went to a density group
42 um away, because an earlier gate of lane 0 had taken one of lane 1's.

The ECO clears ``dont_touch`` on each used spare. The eight old next-state
nets keep their drivers and now feed the ``INV`` of their component. No base
gate lost its load.

Routing and masks
-----------------

The script touches 292 nets: the 142 new ones, the 126 rotator outputs that
gain a pin, and 24 that lose one (16 tie nets and the 8 old next-state nets).
Only the nets that lose a pin lose their wires. The incremental global route
and the detailed route then ran with no violation left, in about a second. The
sign-off's frozen check counts 300 (at most 325, the ECO's goal) nets routed again.

.. list-table:: Nets whose wires changed, by layer, against final-6's DEF (nan-eco-3)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Layer
     - M1 to M3
     - M4
     - M5
     - M6
     - M7
   * - Nets
     - 292 to 298
     - 223
     - 157
     - 74
     - 35

Most changes above M4 are added segments: the router takes new nets and the
rotator outputs' new branches up to M7. Four attempts to keep M5 to M7 failed
on the base-1 and base-2 layouts, because the change's sources and their new
branches are routed up to M7:

- eco-t1 destroyed the wires of every touched net: 300 nets changed, M5 to M7
  on 164, 87 and 50 nets.
- eco-t2 destroyed only the nets that lose a pin: 296 nets, M5 to M7 on 147,
  85 and 45.
- eco-t3 kept signals to M2 to M4: 481 nets, M5 to M7 on 83, 16 and 10,
  because the router moved more neighbours.
- eco-t6 (base-2) lowered the global router's M5 to M7 capacity to zero for
  the change: 310 nets, M5 to M7 on 154, 81 and 38.

So the masks of M1 to M7 and of the vias V1 to V6 change. M8, M9, V7 and V8
carry only the power grid, and ``[frozen]`` lists them. Routing the changed
nets alone in a session from the DEF, with every other net held as special
wiring, and splicing them back was not tried.

Timing at the changed endpoints
-------------------------------

The ECO script times every mode at SS and FF on extracted wires before and
after the change. The design's worst slack stays +30.8 ps of setup at SS and
goes from +4.5 to +4.6 ps of hold at FF in the layout timer.

.. list-table:: Slack at the changed registers' ``D`` pins, base then ECO (ps, nan-eco-3, layout timer)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Register (``g_lane_back[L].u_convert``)
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - L0 ``stage_payload[22]``
     - 394.5, 325.3
     - 162.7, 149.1
     - 663.3, 631.5
     - 70.0, 61.9
   * - L0 ``stage_payload[54]``
     - 408.8, 300.5
     - 146.7, 181.7
     - 669.2, 620.1
     - 62.2, 77.4
   * - L0 ``stage_payload[86]``
     - 396.6, 340.6
     - 104.2, 133.2
     - 665.7, 640.8
     - 41.9, 54.2
   * - L0 ``stage_payload[118]``
     - 437.8, 346.0
     - 109.0, 140.9
     - 683.2, 649.6
     - 43.2, 59.1
   * - L1 ``stage_payload[22]``
     - 429.3, 329.4
     - 194.5, 202.8
     - 687.3, 638.0
     - 83.8, 85.9
   * - L1 ``stage_payload[54]``
     - 401.7, 351.8
     - 175.5, 188.3
     - 665.1, 641.3
     - 73.2, 81.3
   * - L1 ``stage_payload[86]``
     - 439.4, 374.6
     - 124.2, 159.2
     - 690.1, 660.2
     - 53.3, 66.3
   * - L1 ``stage_payload[118]``
     - 318.8, 262.5
     - 127.9, 156.0
     - 632.6, 605.8
     - 54.4, 65.9

No hold or setup miss needed mending, so no spare buffer was used for timing.

Equivalence and function
------------------------

``make equivalence-eco`` proves the ECO's routed netlist equal to the patched
RTL with the equivalence tool (29 s on nan-eco-3's netlist in the release run,
83 s on nan-eco-1's). The ECO's sign-off, signoff-18, passed ``equiv``
against the patched synthesis and ``rtl`` against the patched RTL, and its
``gatesim`` ran every bench run, MBIST and the planted stuck bit among them,
on the ECO's netlist. The patched bench
passes all twelve runs on the patched RTL. Its format run checks 112 directed
FLOAT16 cases (signaling and quiet NaNs of both signs with payloads 0x001,
0x100 or 0x200, and all bits, and both infinities, in every component of both
lanes). On the unpatched RTL with the patched bench and vectors, 11 of the 12
runs fail, for example::

    check failed: FLOAT16 7c01 in lane 0 component x (index 0): 7f802000, expected 7fc02000

Coverage on the patched RTL is 100% of lines and branches, and 29 of 30 and 19
of 20 mutants are caught (signoff-18). The survivors are 13 and 95, the same
two as on the base (README, Notes): the first inverts the clock of descriptor
0's stride staging register, the second drops a redundant term of the
sequencer's invalidation, and neither changes a port with ``scan_en`` and
``scan_mode`` low, which ``make check-stride-edge`` and ``make
check-open-vertex`` prove.

Sign-off
--------

The ECO's whole sign-off, signoff-18 in the release run (``release.rst``),
passed with the lock compared and ``frozen`` among its passed checks::

    PASS  frozen       10 of 10 items passed, 387 s
    PASS  equiv        6 of 6 items passed, 434 s
    PASS  rtl          6 of 6 items passed, 723 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS vaf_eco: 30 passed; not applicable: antenna, levels, faults, record

Its frozen check gives 0 cells added, removed, resized or moved and 300 nets
routed again, and holds the base layers, ports, clock tree, pins, pin order,
outline and the layers M8, M9, V7 and V8 with 0 changes each.

Not checked
-----------

- Timing of the ECO was judged on the final layout only. The gates' own
  delays were not compared with a resynthesized cone.
- The ECO's connected netlist, written before routing, was not proved on its
  own; the proof ran on the routed netlist.
- No spare buffer or flip-flop was used, so their use is untried.
