========================
Poyang-VAF design review
========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it, and a second reading of the plan added the cases C1
to C5. The table lists each fault that was shown, with its severity, the fix now
in *Poyang-VAF specification* or the reason for none, and the testbench run or
flow run that must show the fix. Their results are recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two lanes missing one new line, or two entries in a row on a line first
       seen one cycle earlier, gave one line two slots and two positions. A hit
       on the oldest line while the entry ahead replaced it read the wrong slot.
     - serious
     - Lines of one entry are merged. The allocate stage forwards the lines
       that the entry ahead inserted and turns a hit on a position that it wrote
       into a miss. A replaced slot stays recent until the counts raised with
       the replacement have landed.
     - ``make model`` (pipeline model, and a variant without forwarding that
       must fail), ``test=coalesce``
   * - R2
     - With ``shd_ready`` low, a released head waited with its count already 0,
       and its slot was reused before the bank read.
     - serious
     - A head is released only with an output credit and reads the banks at the
       next edge. Its counts fall only after the banks have captured its last
       read.
     - ``make model`` (a variant that releases without a credit must fail),
       ``test=backpressure``
   * - R3
     - The eighth attribute of an 8-attribute vertex arrived at edge 15, and at
       edge 19 with ``LANES`` = 1.
     - serious
     - Pipeline with two generate stages and the rotation after the bank read.
       A head-load stage lets the release plan the next head's bank reads from
       flip-flops. The eighth attribute transfers at edge 14, and ``LANES`` = 1
       is not chosen.
     - ``test=latency`` (measured 14)
   * - R4
     - A base written word by word, or enable bits cleared in mid-vertex, gave
       vertices addresses in neither buffer or no ``shd_last``, and every later
       tag was wrong.
     - serious
     - Each descriptor has a staging copy, committed by its format word between
       vertices. The format travels in the queue entry.
     - ``test=descriptors``
   * - R5
     - Three reads need 73 to 91 bits against the 64-bit queue word, and one tag
       per transfer caps ``LANES`` = 3 at 2.67 attributes per cycle.
     - serious
     - ``LANES`` = 3 is not built, and elaboration stops for any value above 2.
       Two 31-bit reads and the last flag fit the queue word.
     - elaboration with ``LANES`` = 3, ``test=workload``
   * - R6
     - Fills owed from before a core reset arrived after their slot was reused
       and overwrote a resident line or completed a new request.
     - serious
     - The crossbar's queues are reset with ``rst_n``. A beat for a slot that
       awaits no data, or a repeated beat, is dropped and sets ``FILL_ERROR``.
     - ``test=core_reset``
   * - R7
     - ``idx_ready``, ``req_valid`` and ``fill_ready`` were still high at the
       edge that cleared the logic behind them, so an index was lost.
     - serious
     - Reset assertion and release are synchronized, and the port handshakes go
       low one edge before the logic enters reset and return one edge after.
     - ``test=core_reset``
   * - R8
     - A fabric reset just after a write request made the core write 0 to
       register 0, and a core reset just after a read acknowledge returned 0
       with OKAY.
     - serious
     - The holding registers for address, write data and read data have no
       reset.
     - ``test=fabric_reset``
   * - R9
     - MBIST on an idle unit left pattern data under resident lines, and during
       traffic it overwrote queue entries, leaked slots and hung.
     - serious
     - MBIST starts only on an idle unit and reports a refused start.
       ``idx_ready`` is low while it runs, and at its end every slot is freed
       and the recent lines are invalidated.
     - ``test=mbist``
   * - R10
     - Eight bank channels left rows of about 8 um beside the macros, which get
       no taps.
     - serious
     - Banks are mirrored in pairs that share four channels of about 18 um, and
       the channel taps are placed by script.
     - ``signoff run --early``, CI floorplan check
   * - R11
     - The macros' own Liberty power of about 5.7 mW each, added to the fixed
       figures, gave about 65 mW against 13 mW.
     - serious
     - The run-time Liberty copies keep the timing and carry no power.
     - ``signoff run --only power`` (13.0 mW of macro power)
   * - R12
     - A strap under a checkerboard column joined VDD and VSS, and with no pad
       or offset the L could hold two bumps or none on a rail.
     - serious
     - M9 runs in VDD and VSS pairs under each column. The counting rule, the
       20 um pad and an offset with at least four bumps per rail and both rails
       in each arm are fixed.
     - bumps-per-rail listing of the power-grid run, early drop estimate,
       ``signoff run`` drop check
   * - M1
     - With one entry in the queue macro behind a stalled head, the prefetch
       read hit the row being written.
     - minor
     - A queue row is never read at the edge it is written, and the entry is
       forwarded.
     - ``test=backpressure``, with X from the macro model on a same-row read
       and write
   * - M2
     - With bank = word mod 8, two float3 streams with 256-byte-aligned bases
       collided in every entry, giving one attribute per cycle.
     - minor
     - Bank = (word + slot) mod 8. Because lines missed together on adjacent
       slots would still collide, consecutive misses are placed 3 slots apart
       modulo 8.
     - ``test=coalesce`` (1.993 attributes per cycle for two aligned float3
       streams)
   * - M3
     - An outline of 161 and 93 um lies off the 0.27 um row grid.
     - minor
     - Every edge lies on the row and site grid (174.15 and 100.44 um in the
       first placement run).
     - CI floorplan check
   * - M4
     - Hold buffers and the clock tree add 1,300 to 2,000 cells to the
       synthesized count.
     - minor
     - They are in the size table, and ``LANES`` is set from the placed count.
     - placed cells of the first placement run (51,668)
   * - M5
     - An index with no enabled descriptor, in the first cycle after a core
       reset, gave no shader transfer, so the tags fell out of step.
     - minor
     - Such an index gives one transfer with no lane valid and ``shd_last``
       high.
     - ``test=descriptors``
   * - M6
     - The MBIST select is never timed, yet it switched next to macro accesses.
     - minor
     - The select rises two idle cycles before the first macro access and falls
       two after the last.
     - ``test=mbist`` (assertion on the sequence)
   * - C1
     - A line-crossing attribute whose second slot is 7 (or 6, for 12 and 16
       bytes) more than its first, modulo 8, needs two rows of one bank. The
       two-cycle rule covered only two reads, so half the attribute was wrong.
     - serious
     - Bank conflicts are checked among all pieces of an entry, both halves of
       one attribute included. The rotator keeps the earlier words, and counts
       fall after the last piece.
     - ``test=coalesce``, ``test=formats``
   * - C2
     - Vertex data rewritten in memory was never fetched again while its line
       stayed among the recent lines, because hits don't reach the L2.
     - serious
     - The ``INVALIDATE`` command with ``INVALIDATE_BUSY``, which software
       issues after changing vertex data.
     - ``test=descriptors``
   * - C3
     - A read from before a core reset that had left the crossbar's queues came
       back after the reset with slot 0 and was taken as data for a new
       request.
     - serious
     - No fix in the block, because a beat carries only its slot. The
       integration notes require every accepted read to be drained or
       cancelled before ``rst_n`` is released.
     - ``test=core_reset``, with long reads cancelled by the L2 model
   * - C4
     - A new base written into staging while a commit waited behind a stalled
       vertex was committed with the old stride and format.
     - serious
     - A write to a descriptor whose commit is pending gets ERROR and changes
       nothing, and ``COMMIT_PENDING`` shows the pending bits.
     - ``test=descriptors``
   * - C5
     - An AHB write in the first cycle after ``hresetn`` rose was missed by the
       slave, which was still in reset, and got OKAY.
     - serious
     - The address phase is captured during the reset's release delay, and its
       data phase waits until the reset ends before the access is performed.
     - ``test=fabric_reset``

Release 1.2 plan
================

The plan of release 1.2 (spare cells in the base layout, then FLOAT16 NaN
quieting as a metal-only ECO on them) was read twice by working cases through
it. The first reading gave E1 to E5. The second, which had only the
requirements and the written plan to go on, gave F1 to F25, and worked the gate list
through 0x7C01, 0xFC00, 0x7E00, 0x7DFF, 0x7D00, 0xFE01, 0x3C00, a FLOAT32 word,
a word with both FLOAT16 and FLOAT32 set, an invalid lane and an absent
component, each giving ``old | X`` as planned. Runs are named as in the run
table of ``runs/runs.rst``.

The runs in the last column are those of release 1.2 and 1.3, on the ECO's
layout nan-eco-3 over the base final-6. Since the line-carry mend both grades
are laid out from the patched copy of the RTL, which holds the NaN quieting,
and the ECO is no longer built (``runs/line_carry.rst``). On final-8 and
g1200-8 the quieting is covered by the bench and mutants of the patched copy
and by the equivalence proof of each routed netlist against the patched RTL
(signoff-27, signoff-28); the rows about the ECO's netlist edit, routing and
spare map (F3, F4, F8, F13, F16 to F22) describe release 1.2 alone.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A spare flip-flop with a tied clock, inserted before the stitch, stops
       it. Inserted after it, it fails the chain cover, the placed-design
       check and the hold census.
     - serious
     - Spares go in after the stitch under the prefix ``spare_``, and each own
       script sets the prefix aside with its reason.
     - CI floorplan and placed-design checks, census-8 and the census of the
       release run
   * - E2
     - 536 spares with a tie for each input take about 133 um², more than
       the 105.8 um² left below the area goal.
     - serious
     - 275 spares in 17 groups with one tie pair a group, 29.5 um², derived in
       the Size section.
     - ``goals`` of the base's sign-off (``cell_area_um2``)
   * - E3
     - The patched bench read the old vectors from the project's root and
       expected a signaling NaN to stay signaling.
     - serious
     - The copy's bench reads the copy's vectors, which the patched model
       writes.
     - ``bench`` of the ECO configuration
   * - E4
     - The sign-off can't read the router's own database as a frozen start.
     - serious
     - The start is the base's final DEF. The ECO writes its DEF, GDS and
       netlist under ``build/nan_eco``.
     - ``frozen`` in the ECO's sign-off
   * - E5
     - CI ran mutants on the base only, while the release ships the patched
       converter.
     - moderate
     - CI runs lock, design, bench, coverage and mutants on the ECO
       configuration too.
     - the CI run of the release
   * - F1
     - A stalled first stage held by a multiplexer ahead of ``D`` would be
       overwritten by ``old | X``.
     - none
     - The payload register is loaded through the stage's clock gate, so its
       next state is the first stage's bit and no load term is needed.
     - ``equiv`` and ``rtl`` of the ECO's sign-off
   * - F2
     - A format ranked ahead of FLOAT16 and not excluded from ``X`` would
       break the multi-hot cases.
     - none
     - FLOAT32 is the only type ahead of FLOAT16 in the payload's choice, and
       the format is one-hot by register.
     - ``equiv`` and ``rtl`` of the ECO's sign-off
   * - F3
     - The plan gave no source bit indices, and synthesis might have merged
       the source registers.
     - minor
     - Sources are ``rot_bytes[16c+10..14]`` and ``rot_bytes[16c+0..8]``; the
       ECO script finds each register by name and stops if one is missing.
     - nan-eco-1
   * - F4
     - The edited netlist was not proved before routing.
     - minor
     - The ECO script writes the connected netlist before routing. Routing
       took a second, so the proof runs on the routed netlist.
     - ``equiv`` of the ECO's sign-off
   * - F5
     - No directed vectors for the change.
     - serious
     - The patched model writes new FLOAT16 corners, and the patched bench
       checks signaling and quiet NaNs of both signs with low, high and full
       payloads in every component and lane, and infinities.
     - ``test=formats`` of the ECO configuration, mutants
   * - F6
     - A converter group's ``TIELO`` drives 24 pins, and ``dont_touch`` keeps
       repair off it.
     - minor
     - Kept. 24 inputs load the tie with about 15 fF against its 46 fF limit.
     - ``electrical`` of the base's sign-off
   * - F7
     - Inserted cells need supply connections.
     - serious
     - The placement stage's ``global_connect`` runs after the insertion.
     - ``grid`` of the base's sign-off, CI placed-design check
   * - F8
     - ``dont_touch`` on the tie nets blocks the ECO's reconnection.
     - serious
     - The ECO clears it on each tie net before the edit and sets it again
       after, and clears it for good on each used spare.
     - nan-eco-1
   * - F9
     - A spare flip-flop on a tied clock is untested against the sign-off's
       timing, crossing and structure checks.
     - moderate
     - Its clock is tied low. The sign-off's checks were run on the base with
       spares before the ECO, and every check but the power goal passed.
     - signoff-16, the early sign-off in CI
   * - F10
     - Groups in the heaviest bins could be legalized far from their point.
     - minor
     - Kept, because legalization moved no spare more than 1.0 um.
     - spares-trial, CI floorplan check (groups within 3 um of their unit)
   * - F11
     - A unit query could match nothing.
     - minor
     - Names are matched with the database's escaped brackets, a quadrant
       takes the centre of its own cells, and an empty unit stops the stage.
     - base-2 placement log
   * - F12
     - Spares were counted in the placed layout only.
     - moderate
     - ``make check-spares`` counts them on each final layout too.
     - own checks of both sign-offs
   * - F13
     - The mix leaves no margin for AOI22 and no buffer in the converter
       groups, and the pick order was not defined.
     - minor
     - Kept, because the change needs 4 AOI22 a lane of 4. Gates are picked
       in order, the nearest free spare to the registers each one reads or
       feeds.
     - nan-eco-1 spare map
   * - F14
     - The power margin is 0.38 mW, and the change adds load to 126
       register outputs.
     - moderate
     - Measured on both layouts. base-2 failed the goal (28.619 mW), through
       hold buffers that its route stage's setup repair added, not through
       the spares (0.0 mW in the power table); final-6 repairs hold first.
     - signoff-16, ``goals`` of both sign-offs (``power_mw``)
   * - F15
     - The base is rebuilt, so every mask differs from release 1.1 and the
       metal-only claim holds against the new base.
     - serious
     - The release 1.2 base has its own whole sign-off, and the ECO is judged
       against it.
     - signoff-16 and the release run
   * - F16
     - The 126 source nets that gain a pin were missing from the touched
       nets.
     - serious
     - Every net whose pins change is touched, 294 in all, and the 26 that
       lose a pin lose their wires.
     - nan-eco-1
   * - F17
     - Layers could not be held by settings, and listing what the diff
       shows checks nothing.
     - moderate
     - Tried: every touched net destroyed (eco-t1), only nets that lose a pin
       destroyed (eco-t2), signals kept to M2 to M4 (eco-t3) and no global
       route capacity on M5 to M7 (eco-t6). M5 to M7 changed in each, because
       the sources and the new branches are routed up to M7. ``[frozen]``
       lists the layers that carry only the power grid.
     - eco-t1 to eco-t6, ``frozen`` of the ECO's sign-off
   * - F18
     - New nets could break antenna rules, and diodes are cells.
     - minor
     - The kit's LEF has no antenna rules. ``check_antennas`` runs in the ECO.
     - ``antenna`` of the ECO's sign-off
   * - F19
     - Timing was checked at the changed endpoints only.
     - moderate
     - The ECO times every mode at SS and FF on extracted wires before and
       after the change, and the sign-off times it all.
     - nan-eco-1, ``slack`` of the ECO's sign-off
   * - F20
     - Run time and stops of an ECO route were unknown.
     - moderate
     - A trial ECO ran before the plan was fixed. Its detailed route took
       about a second.
     - eco-t1
   * - F21
     - A GDS streamed from another folder can lose its vias, and fill
       removal breaks the frozen base layers.
     - serious
     - The project's own GDS merge reads the kit's LEF by absolute path, and
       the ECO neither removes nor inserts fill.
     - ``drc``, ``lvs`` and ``frozen`` of the ECO's sign-off
   * - F22
     - The ``[frozen]`` table lacked ports and the clock tree, and the ECO
       had no targets of its own.
     - minor
     - ``keep`` lists base_layers, ports, clock_tree, pins, pin_order and
       outline, and the ECO's goals bound the cells added, removed, moved and
       resized to 0.
     - ``frozen`` and ``goals`` of the ECO's sign-off
   * - F23
     - The equivalence tool might not accept netlists with spares.
     - moderate
     - Run on the placed netlist with spares in CI and on the ECO's netlist.
     - CI ``equivalence-placed``, ``make equivalence-eco``
   * - F24
     - The reruns after the ECO were not listed.
     - minor
     - ``make signoff`` runs both sign-offs and the own checks on both
       layouts, and ``make views`` writes the hand-off views from the ECO.
     - the release run
   * - F25
     - 309 spare and tie cells serve no function of this release.
     - minor
     - They serve later changes in metal only, as the Size section states.
     - none

Release 1.3 plan
================

The plan of the 1.2 GHz grade was read twice by working cases through it.
The first reading, against the requirements, release 1.2 as built and the
grade's draft limits, gave G1 to G5. The second had only the requirements and
the written plan of the grade (``doc/grade_1200.rst``) to go on and gave R1 to
R18. Runs are named as in the run table of ``runs/runs.rst``.

The runs named are release 1.3's. Where a row names final-6 or its DEF as the
frozen start (R3, R17), both grades now compare with
``signoff/frozen_floorplan.def``, the outline, rows, pins, macros and power
grid reduced from final-6, and passed ``frozen`` in signoff-27 and signoff-28.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - An RTL change for the grade moves the NaN patch's context or the
       base, so the patched copy, the ECO's spare map and frozen start no
       longer hold.
     - serious
     - The grade is closed by implementation alone on release 1.2's
       function. A class that can't close so is listed with the RTL change
       it needs.
     - ``record`` of ``vaf`` and ``vaf_eco`` in the release run, without
       re-recording
   * - G2
     - The patched copy's bench runs at 0.943 ns, so the grade's power
       check fails on the workload's clock.
     - serious
     - ``flow/grade_design.py`` writes the grade's design description with
       ``+period_ns=0.833`` on every bench run.
     - ``power`` and ``ir`` of the grade's sign-off
   * - G3
     - One build tree for two grades: the grade overwrites final-6 or is
       measured on it.
     - serious
     - Every stage and own check takes the make variable ``ROOT``; the grade
       builds under ``build/vaf_1200``.
     - ``frozen`` of the grade's sign-off beside ``record`` of ``vaf`` and
       ``vaf_eco`` in the same release run
   * - G4
     - Outside budgets scaled with the period leave the top's fill path
       60 ps short.
     - serious
     - The grade keeps the specification's absolute budgets (fill 520, index
       330, request 380, shader 470 ps).
     - ``sdc`` and ``slack`` of the grade's sign-off
   * - G5
     - ``--early`` judges no macro legality, supplies or equivalence, so a
       wrong clone on the 512-bit read lands unchecked.
     - moderate
     - CI runs the placed-design check and equivalence on the grade's
       placed netlist.
     - CI ``ci-grade-checks`` and its time
   * - R1
     - A bare ``make clock-figures`` or ``make hold-correlation`` measures
       final-6, not the grade.
     - serious
     - The grade's checks run as ``make GRADE=vaf_1200 ...``, which sets the
       root, constraints and sign-off folder. The checks name the layout they
       read in their first line.
     - the grade's own checks in the release run
   * - R2
     - The grade's root lies under ``build``, and shared folders might be
       built twice side by side.
     - minor
     - ``make clean`` of the 943 ps grade removes its stage folders only.
       The register files' Liberty is a target of its own and CI builds it
       and the patched copy before the two flows start.
     - CI ``ci-flow``
   * - R3
     - A frozen start relative to the root would compare the grade with
       itself.
     - serious
     - The start is ``build/eco/final.def`` by name, and ``make signoff``
       builds final-6 first.
     - ``frozen`` of the grade's sign-off
   * - R4
     - ``--record`` on all three runs would re-record release 1.2's rows.
     - serious
     - ``SIGNOFF_ARGS`` reaches the grade's run alone; the grade's
       ``--release`` run is separate.
     - ``runs/signoff.csv`` after the release run
   * - R5
     - Scripts edited to take a root might change what release 1.2's flow
       builds.
     - moderate
     - The edits add variables with release 1.2's values as defaults.
     - repro-1 (final-6 and nan-eco-3 byte for byte), and ``record`` of
       ``vaf`` and ``vaf_eco`` in the release run
   * - R6
     - Output budgets measured from the clock port would leave the shader
       port short by about 23 ps at 341 ps of insertion.
     - serious
     - The port budgets are counted from the registers' mean clock arrival
       (the timing budget section of the specification), so insertion does
       not shorten them.
     - ``slack`` of the grade's sign-off
   * - R7
     - Synthesis with all three thresholds might spread fast cells beyond
       the failing paths.
     - moderate
     - The SLVT share and power are read after synthesis, placement and the
       final layout.
     - the closure record's threshold table; ``goals`` (``power_mw``)
   * - R8
     - The drop at 1.2 GHz needs the scaled macro powers and 833 ps
       activity on every layout of the grade.
     - serious
     - The grade's limits give 1.70 and 1.14 mW; its bench runs at 833 ps.
     - ``ir`` of the grade's sign-off and ``check-ir-map`` on its result
   * - R9
     - The own checks of the grade and their limits were not listed.
     - moderate
     - The grade runs every own check of the 943 ps grade on its own root;
       the port register limit is 5% of the SDC's period.
     - the grade's own checks in the release run
   * - R10
     - A leftover 943 ps bound or scaled budget in shared constraints.
     - minor
     - The grade's crossings file bounds crossings and resets to 833 ps and
       is sourced in all three modes; budgets are absolute.
     - ``crossings`` and ``sdc`` of the grade's sign-off
   * - R11
     - The grade's ECO margin starts at 4 ps against 4.6 ps of measured
       optimism.
     - moderate
     - The grade measures its own correlation and sets its margins from it.
     - correlation-5 (margins 8 and 5 ps) and correlation-6
   * - R12
     - A coarse time step could round the bench's half period.
     - minor
     - The bench forms the clock in whole picoseconds (416 and 417 ps).
     - ``power`` of the grade's sign-off
   * - R13
     - CI's time with the grade was not estimated.
     - moderate
     - Both flows run side by side; the time is recorded against 17.6
       minutes.
     - ci-13: 14.2 minutes, 25.1 beside a sign-off
   * - R14
     - The views of two grades would share one folder.
     - serious
     - ``VIEWS_DIR`` is per grade; ``make views`` and ``make check-views``
       run on both.
     - views-9
   * - R15
     - A miss at 833 ps had no path to release.
     - minor
     - A miss after three attempts goes into ``signoff/pending`` with its
       figure and cause, and the README says the grade is not signed off.
     - the closure record
   * - R16
     - The locked limits' copy was not in the plan.
     - minor
     - It was committed alone, first.
     - CI ``lock``
   * - R17
     - Pins that depend on the netlist would move only to be caught at
       sign-off.
     - minor
     - The grade's floorplan is compared with final-6. The trial's was not:
       its box had grown, which was found at g1200-4 and mended by
       ``die_box``.
     - the floorplan DEFs of g1200-6 and g1200-7 against final-6's;
       ``frozen`` of signoff-20
   * - R18
     - Records and documents of the release were not in the plan.
     - minor
     - The closure record, run table and README of release 1.3.
     - ``runs/grade_1200.rst``, ``runs/runs.rst``
