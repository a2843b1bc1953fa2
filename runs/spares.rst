==============================
Spare cells in the base layout
==============================

Release 1.2's base is release 1.1's flow with 275 spare cells and 34 ties
added in the placement stage (``flow/spares.tcl``), and with the route
stage's hold repair moved ahead of its setup repair. The mix, amount and
places are derived in the specification's Size section. The RTL, testbench,
constraints and outline are release 1.1's.

Mix, amount and places
----------------------

.. list-table:: Spare groups of final-6 (``flow/settings.tcl``)
   :header-rows: 1
   :widths: 18 44 10 28

   * - Group
     - Cells
     - Groups
     - Placed at
   * - general
     - 2 ``INVx1``, 2 ``NAND2x1``, 2 ``NOR2x1``, ``AOI22x1``, ``OAI22x1``,
       ``XOR2x1``, ``BUFx2``, ``SDFHx1``, and a ``TIEHIx1`` and ``TIELOx1``
     - 9
     - AHB slave, register file, sequencer, and the six heaviest of 8 by 8
       bins
   * - converter
     - 9 ``NAND2x1``, 7 ``NOR2x1``, 3 ``INVx1``, ``AOI22x1``, ``OAI22x1``,
       ``XOR2x1``, and a tie pair
     - 8
     - each quadrant of each lane's converter

That is 275 spares and 34 ties, 29.54 um² at the kit's cell sizes, of the
105.8 um² that release 1.1 left below the 8,780 um² goal. The placement log
of final-6 gives the groups' points, all found by query::

    spares: group ahb            general    13 cells at (72.2, 149.0) um
    spares: group regfile        general    13 cells at (46.3, 141.0) um
    spares: group convert0_0     converter  24 cells at (15.8, 52.1) um
    spares: group density_1      general    13 cells at (119.3, 54.1) um
    spares: 275 spare cells in 17 groups

Runs
----

- base-1 inserted the spares with the spare flip-flops' clock pins left
  unconnected: the script tied only pins of use SIGNAL, and the kit marks
  ``CLK`` as CLOCK. The CI floorplan check's sample run found it. base-1
  served only the ECO trials eco-t1 to eco-t3.
- base-2 tied every input. Its whole sign-off, signoff-16, passed every
  check but the power goal: 28.619 mW against 28.5 mW.
- final-6 is base-2's flow with the route stage's repair reordered, as below,
  and it is release 1.2's base.

Cause and fix of base-2's power
-------------------------------

base-2 held 1,968 hold buffers against final-5's 1,126, and the sign-off's
power table gave them 0.705 mW against 0.176 mW. The census (census-8) put
1,610 of them on 501 ``u_fill_stage.beat_word`` data endpoints, about three
an endpoint, fed from the ``fill_data`` ports, which toggle on every beat.
The route log shows where they came from. The setup repair on the global
routes mended the hold misses that it found by itself, to no margin and
without the flow's rule of padding only the endpoints under the margin::

    [INFO RSZ-0046] Found 513 endpoints with hold violations.
        final |      23 |    1632 |            0 |    +1.3% |   0.047 |   0.000 | ...held_word\[48\]$_DFF_P_/SI
    [INFO RSZ-0051] Resized 5083 instances: 1099 up, 0 up match, 534 down, 3450 VT

In final-5 the same repair met its margin by changing 12 cells and left the
fill_data endpoints to the flow's own hold repair (802 endpoints, 1,049
buffers). The spares moved some cells by up to 1 um in the first
legalization, and the repair took the other branch. Limiting the setup repair
to failing paths alone (base-3, not kept) cut its sizing to 17 cells but
still padded 514 endpoints with 1,634 buffers. final-6 therefore repairs hold
to the route stage's 7 ps margin first, then setup on failing paths, then
hold again for what the setup repair breaks::

    [INFO RSZ-0046] Found 832 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1187 hold buffers.

The global routes' overestimate of the clock wires on the fill stage's gated
branch, which makes the fill_data endpoints look worse than they are
(``hold_recovery.rst``), is unchanged.

Spread and placement
--------------------

Legalization moved no spare more than 1.0 um from its group's point. The CI
floorplan check on final-6's placed DEF gives::

    floorplan: pass chain cover: 11354 flops in chains of 11354 scan flops, 0 of 9 spare flops in chains [], 0 flops without scan
    floorplan: pass spare count: 275 spares of 275 planned and 34 ties in 17 of 17 groups, 0 off the plan [], 0 misnamed []
    floorplan: pass unit spares: 3 groups held to 3.0 um from their unit's centre, worst regfile at 1.0 um
    floorplan: pass converter spares: 8 groups held to 3.0 um from their converter's box, worst convert0_0 at 0.0 um
    floorplan: pass density spares: 6 groups held 10.9 um apart, closest density_0 and density_3 at 20.8 um

The same check fails, as it must, on a placed DEF without the register file's
group (``FAIL spare count: 264 spares of 275 planned``, and ``FAIL unit
spares``), with the group moved 27.6 um away, with a converter group moved
off its converter, with two density groups in one bin, and with a spare
flip-flop stitched into a chain (``checks/test_floorplan.py``).
``make check-spares`` repeats it on each final DEF.

Figures against release 1.1
---------------------------

.. list-table:: Release 1.1's layout, the base with spares and the ECO, from their whole sign-offs and own checks
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - final-5 (signoff-14)
     - final-6 (signoff-17)
     - nan-eco-3 (signoff-18)
   * - Sign-off
     - PASS
     - PASS
     - PASS, ``frozen`` passed
   * - Cell area (goal at most 8,780 um²)
     - 8,674.2 um²
     - 8,681.8 um²
     - 8,681.8 um²
   * - Power at TT, peak workload (goal at most 28.5 mW)
     - 28.117 mW
     - 28.034 mW
     - 28.048 mW
   * - Setup at SS, func and mbist
     - +38.1 ps
     - +38.7 ps
     - +38.7 ps
   * - Hold at SS, at FF
     - +23.1, +4.7 ps
     - +22.1, +4.1 ps
     - +22.4, +4.3 ps
   * - Port skew on ``clk`` at SS (limit 47.2 ps)
     - 20.4 ps
     - 18.2 ps
     - 18.0 ps
   * - Hold buffers (target at most 2,500)
     - 1,126
     - 1,233
     - 1,233
   * - Clock tree buffers (tree, macros' clock pins)
     - 816, 19
     - 790, 19
     - 790, 19
   * - SLVT share
     - 6.79% of 53,638
     - 3.55% of 54,167
     - 3.55% of 54,167
   * - Drop on VDD, VSS
     - 0.57%, 0.55%
     - 0.56%, 0.55%
     - 0.56%, 0.55%
   * - Spares and ties, their power
     - none
     - 275 and 34, 29.5 um², 0.0 mW
     - the same, 142 used

The spares' 29.5 um² leave the cell area within its goal, and the table's
power counts them at 0.0 mW, since their inputs are tied. final-6 takes
7.6 um² more than final-5, so its other cells take 21.9 um² less. That and the
lower SLVT share come from the repairs' different choices on a placement that
the spares moved, not from the spares themselves. Throughput (2.000 attributes per cycle),
latency (14 edges), scan balance (16 chains of 709 or 710), MBIST on the final
netlist, coverage (100% and 100%) and mutants (29 of 30, 19 of 20) are those
of release 1.1 on both layouts.

Not checked
-----------

- A second base with the spares placed elsewhere was not built, so how much
  of final-6's difference from final-5 the spares' places cause, rather than
  any small move of the first legalization, is not known.
- The route stage's order of repair (hold before setup) was tried on this
  base alone.
