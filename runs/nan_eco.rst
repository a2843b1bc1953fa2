===============================
FLOAT16 NaN quieting as an ECO
===============================

Release 1.2 changes one function on the frozen base layout final-6, in metal
only, with the spare cells that final-6 carries. FLOAT16 widening now quiets a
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
Runs nan-eco-1 and nan-eco-2 were made on final-6 with the ECO as committed in
3b7b025 (nan-eco-1 picked spares gate by gate, nan-eco-2 pairs them closest
first). The figures below are nan-eco-2's unless a run is named.

Cone
----

``make eco-cone`` (run cone-1) gives the sign-off's equivalence check the
base's final netlist against the patched synthesis. The check fails, as it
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

.. list-table:: Spares used, by group (nan-eco-2)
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
and the detailed route then ran with no violation left, in about a second.

.. list-table:: Nets whose wires changed, by layer, against final-6's DEF (nan-eco-2)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Layer
     - M1 to M3
     - M4
     - M5
     - M6
     - M7
   * - Nets
     - 298 to 309
     - 226
     - 160
     - 71
     - 37

Most changes above M4 are added segments: the router takes new nets and the
rotator outputs' new branches up to M7. Four attempts to keep M5 to M7 failed
on the base-1 and final-6 layouts, because the change's sources and their new
branches are routed up to M7:

- eco-t1 destroyed the wires of every touched net: 300 nets changed, M5 to M7
  on 164, 87 and 50 nets.
- eco-t2 destroyed only the nets that lose a pin: 296 nets, M5 to M7 on 147,
  85 and 45.
- eco-t3 kept signals to M2 to M4: 481 nets, M5 to M7 on 83, 16 and 10,
  because the router moved more neighbours.
- eco-t6 (final-6) lowered the global router's M5 to M7 capacity to zero for
  the change: 310 nets, M5 to M7 on 154, 81 and 38.

So the masks of M1 to M7 and of the vias V1 to V6 change. M8, M9, V7 and V8
carry only the power grid, and ``[frozen]`` lists them. Routing the changed
nets alone in a session from the DEF, with every other net held as special
wiring, and splicing them back was not tried.

Timing at the changed endpoints
-------------------------------

The ECO script times every mode at SS and FF on extracted wires before and
after the change. The design's worst slack stays +26.9 ps of setup at SS and
goes from +4.3 to +4.4 ps of hold at FF.

.. list-table:: Slack at the changed registers' ``D`` pins, base then ECO (ps, nan-eco-2)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Register (``g_lane_back[L].u_convert``)
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - L0 ``stage_payload[22]``
     - 393.7, 320.1
     - 162.8, 148.6
     - 663.1, 629.5
     - 70.0, 61.6
   * - L0 ``stage_payload[54]``
     - 408.8, 297.8
     - 144.2, 186.1
     - 669.5, 619.5
     - 60.9, 79.0
   * - L0 ``stage_payload[86]``
     - 396.6, 340.6
     - 104.5, 134.8
     - 665.5, 640.4
     - 42.0, 54.9
   * - L0 ``stage_payload[118]``
     - 434.6, 357.2
     - 107.8, 140.6
     - 681.9, 652.5
     - 42.6, 58.3
   * - L1 ``stage_payload[22]``
     - 429.4, 333.6
     - 192.7, 211.1
     - 684.2, 635.4
     - 83.1, 89.5
   * - L1 ``stage_payload[54]``
     - 402.1, 351.0
     - 174.4, 186.5
     - 665.2, 641.1
     - 72.7, 80.3
   * - L1 ``stage_payload[86]``
     - 448.6, 375.8
     - 119.3, 161.4
     - 693.6, 660.7
     - 50.4, 67.1
   * - L1 ``stage_payload[118]``
     - 320.2, 262.3
     - 129.7, 158.6
     - 633.7, 606.1
     - 55.4, 66.8

No hold or setup miss needed mending, so no spare buffer was used for timing.

Equivalence and function
------------------------

``make equivalence-eco`` proves the ECO's routed netlist equal to the patched
RTL with the equivalence tool (83 s on nan-eco-1's netlist). The patched bench
passes all twelve runs on the patched RTL. Its format run checks 112 directed
FLOAT16 cases (signaling and quiet NaNs of both signs with payloads 0x001,
0x100 or 0x200, and all bits, and both infinities, in every component of both
lanes). On the unpatched RTL with the patched bench and vectors, 11 of the 12
runs fail, for example::

    check failed: FLOAT16 7c01 in lane 0 component x (index 0): 7f802000, expected 7fc02000

Coverage on the patched RTL is 100% of lines and branches, and 29 of 30 and 19
of 20 mutants are caught. The survivors are 13 and 95, the same two as on the
base (README, Notes).
