================
Hand-off views
================

``make views`` was run on the final-3 layout at commit 4963265 (views-1) and
its output read as an integrator would read it. Three views could not be used
as delivered: the abstract blocked the notch, the SDC files sourced project
files and the sign-off command's own Tcl library by path, and the timing models had
been written by a timer that saw no wires. Only the functional mode had a
model. This record covers the fixes and run views-2, which wrote and checked
the views of the layout of run final-4 at commit b20ee9f.

Abstract and outline
--------------------

The abstract came from the layout tool's own writer. It gave the bounding box
as one obstruction on every layer from the wells to the bump layer, reaching
23 nm below the origin and above the top edge::

    SIZE 174.15 BY 174.15 ;
    LAYER M4 ;
     RECT  0 -0.023 174.15 174.173 ;

The notch was blocked, and the index and AHB pins on the notch's inner edges,
which stand 0.1 um inside the L, lay under the obstruction. The 23 nm were
real. A check of the GDS against the L found shapes outside the outline on 17
layers and pin layers: the gate, gate-cut, local interconnect and V0 shapes of
the cells in the first and last row, the M1 and M2 rails with their V1 and V2
vias, the ends of the M5 straps with the M3 and M4 patches and vias beneath
them, and the ends of the M9 straps. The rows began on the die's south edge
and ended on its north edge, and a row edge carries a supply rail centred on
it.

The floorplan now stops the core one row short of the south and north edges,
as it already did at the notch's lower edge. The banks stand on the die's
south edge below the first row, where ``place_macro`` refuses them, so
``flow/macros.tcl`` places them in the database at the same places. Run
final-4 rebuilt the layout from the floorplan. It routed with 15 router
markers, which the ECO stage cleared, and ends at setup +30.2 ps and hold
+13.0 ps in the flow's own timing, against +25.1 ps and +13.8 ps on final-3.

``flow/abstract.py`` writes the abstract from the final DEF. The outline is
the L on the ``OVERLAP`` layer, in two rectangles. Each routing and cut layer
from M1 to M9 is obstructed over the L, apart from each signal pin and its
track out to the nearest edge, widened by the layer's spacing, and the M9
straps, which are the ``VDD`` and ``VSS`` pins. The bump layer is left open.
The kit's technology LEF has its ``OVERLAP`` layer commented out, and OpenROAD
then drops the whole obstruction section with ``undefined layer (OVERLAP)``.
``make views`` therefore writes a run-time copy with the layer declared.

``checks/abstract.py`` holds the abstract to the DEF's outline and the GDS to
the L. On views-2::

    abstract check: M8 blocks 99.9% of the L
    abstract check: M9 blocks 40.7% of the L
    abstract check: 0 instances of the layout reach past the outline's interior
    abstract check: PASS, build/views/vaf.lef follows the L
    abstract read: OVERLAP obstruction in 2 rectangles
    abstract read: PASS

On the layout tool's own abstract, which ``make views`` still writes for this
purpose, the check fails, as it must::

    abstract check: no OVERLAP layer gives the outline
    abstract check: M4 obstruction reaches outside the outline to (73710,73710;174150,174150)
    abstract check: 1039 pin shapes can't be reached, first ['ahb_haddr[0] on M4 lies under an obstruction', ...]

On the GDS of final-3 it listed shapes outside the outline on 17 layers and a
bounding box of (0,-0.023;174.15,174.173).

Timing models
-------------

``flow/views.tcl`` had extracted the layout but never handed the extraction to
the timer. The models of views-1 matched a timer with no wires: at SS, the
``clk`` tree arc read 213.4 ps against 319.7 ps with the wires, and ``clk`` to
``req_valid`` 320.0 ps against 570.9 ps (see the record of clock insertion).
``flow/views_extract.tcl`` now writes the netlist and SPEF once, and every
model session reads that SPEF. ``flow/view_parasitics.tcl`` stops the session
unless every driver with a load is annotated. On final-4 only 26 unused adder
outputs are left without parasitics. The scan shift mode gets models at SS
and FF, and the functional mode keeps its three corners. ``make check-views``
requires arcs on all 16 scan inputs and outputs, ordered FF < SS.

Constraints
-----------

``flow/view_constraints.tcl`` reads each mode's constraints on the final
layout with the hand-off SPEF at SS and writes them with ``write_sdc``. Clocks,
uncertainty, case analysis and exceptions come out as plain commands, and each
port budget as a number against its clock with ``-reference_pin`` on the clock
pin of the register nearest the mean arrival::

    set_input_delay 1100.000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.u_refusal_sync.first_stage$_DFF_P_/CLK}] [get_ports {ahb_haddr[0]}]

``make check-views`` then times every mode at SS and FF with the hand-off
netlist and SPEF three ways: with the project's constraints in the layout
timer, with the hand-off SDC in the layout timer, and with the hand-off SDC in
plain OpenSTA 3.1.0 with the kit's Liberty. Either timer fails the check when
it warns on the SDC.

.. table:: Worst slack in ps, views-2 on final-4

   ==========  ======  ===============  ===============  ===============  ==============  ==============  ==============
   Mode        Corner  Setup, project   Setup, hand-off  Setup, plain     Hold, project   Hold, hand-off  Hold, plain
   ==========  ======  ===============  ===============  ===============  ==============  ==============  ==============
   func        SS      21.36            21.36            28.09            38.95           38.95           38.85
   func        FF      219.85           219.61           219.61           13.03           13.03           13.04
   mbist       SS      21.36            21.36            28.09            38.95           38.95           38.85
   mbist       FF      219.85           219.61           219.61           13.03           13.03           13.04
   scan_shift  SS      684.30           684.30           684.32           38.95           38.95           39.96
   scan_shift  FF      823.77           823.77           823.77           13.03           13.03           15.41
   ==========  ======  ===============  ===============  ===============  ==============  ==============  ==============

At SS the hand-off SDC gives the project's figures exactly. At FF the
project's constraints choose the register nearest the FF mean, which differs
from the one chosen at SS, and setup moves by 0.24 ps. The check allows 0.5 ps
for this. The plain timer is not compared, because its delay calculation
differs from the layout timer's. On the worst setup path at SS (``req_ready``
to ``u_request_queue.head_slot[2]``) both timers see the same cells, loads and
reference latency, but the ``OA332x1`` before the endpoint takes 84.45 ps in
the layout timer and 78.04 ps in OpenSTA, which accounts for the 6.7 ps. The
netlist also holds the taps, fillers and decaps, which OpenSTA reads as black
boxes with a warning.

A hand-off SDC with one more line for a port that doesn't exist made OpenSTA
warn ``port 'idx_no_such_port' not found`` and the layout timer warn
``[WARNING STA-0366]``, and the check's test on those warnings caught both.

The flow's final figures differ from these. The ECO stage reads its
constraints before the routed database has any wires, so its port budgets
count from a register chosen on a timer without wires, whose SS arrival with
the wires is 357.1 ps where the register chosen with the wires has 365.9 ps.
Its final line reads setup +30.2 ps at SS, where the single-corner session
above gives +21.36 ps on the same path. Extracting before the constraints are
read does not serve the ECO stage: with several scenes defined after the
extraction, the fast scenes lose the wires (hold -18.9 ps in func at FF in a
trial session). The sign-off, with its own extraction and delay calculation,
gives +38.0 ps on that path (run signoff-7, below the README's table).

Release 1.1
-----------

On final-5 the constraints written at SS alone named a ``clk`` reference
register that sat 0.55 ps off the FF mean, and ``make check-views`` failed on
func and mbist at FF (setup 216.44 ps with the project's constraints, 215.89 ps
with the hand-off SDC). ``flow/view_constraints_write.tcl`` now writes each
mode's SDC in a session of its own with SS and FF and the hand-off SPEF loaded
before the constraints are read, so that the port budgets choose the register
nearest the mean at both corners. Two loaded corners make ``write_sdc`` name
the driving cell's library, which the script takes out again, so that each
corner's timer takes the cell from its own library. The timing models are
still written one corner to a session.

.. table:: Worst slack in ps, views-3 on final-5 (views-4, written in signoff-14, gave the same figures)

   ==========  ======  ===============  ===============  ===============  ==============  ==============  ==============
   Mode        Corner  Setup, project   Setup, hand-off  Setup, plain     Hold, project   Hold, hand-off  Hold, plain
   ==========  ======  ===============  ===============  ===============  ==============  ==============  ==============
   func        SS      25.99            25.99            26.88            21.70           21.70           21.79
   func        FF      216.44           216.49           216.45           5.07            5.07            5.06
   mbist       SS      25.99            25.99            26.88            21.70           21.70           21.79
   mbist       FF      216.44           216.49           216.45           5.07            5.07            5.06
   scan_shift  SS      689.90           689.90           689.91           21.70           21.70           27.62
   scan_shift  FF      826.04           826.04           826.03           5.07            5.07            5.83
   ==========  ======  ===============  ===============  ===============  ==============  ==============  ==============

The hand-off SDC now lies within 0.05 ps of the project's figures. The plain
timer's setup at SS is 0.9 ps above the layout timer's on final-5, against
6.7 ps on final-4; its worst path was not traced again. The sign-off gives
+38.1 ps of setup and +4.7 ps of hold at FF on this layout (signoff-11,
signoff-13 and signoff-14).

Run views-4, ``make views`` in signoff-14 from a clean clone of the release
commit, wrote every view again from final-5 and passed ``make check-views``
with the figures above. Only the constraints writer loads two corners; each
Liberty model is still written in a session that loads its own corner alone,
from constraints without ``set_driving_cell``, so the fast model's
clock-to-output is the fast corner's (the check orders FF < TT < SS at every
output, and fails a slow model renamed as the fast one).

Release 1.2
-----------

Release 1.2's views come from the ECO's layout, nan-eco-3 (``make views``
with ``VIEW_LAYOUT`` = ``build/nan_eco``). At 0191fc0, in the release run's
build, ``make check-views`` failed: the parasitics check asked the timer for
the net of each unused spare's open output, which has none, and the timer's
133 warnings ``[WARNING STA-0106] NULL stands for nothing.`` counted as
warnings on the hand-off constraints::

    views: FAIL, a timer warns on sdc/func.sdc

Commit 8a8363d counts a pin without a net as unloaded, and run views-5,
``make views`` at 8a8363d on the same build, wrote every view and passed::

    views: PASS, 622 inputs and hresetn with setup and hold arcs, and 368 outputs with clock-to-output ordered FF < TT < SS
    abstract check: PASS, build/views/vaf.lef follows the L
    abstract read: PASS
    views: PASS, the hand-off constraints give the project's figures in the layout timer within 0.5 ps, and read into the plain timer at every corner

.. table:: Worst slack in ps, views-5 on nan-eco-3

   ==========  ======  ===============  ===============  ===============  ==============  ==============  ==============
   Mode        Corner  Setup, project   Setup, hand-off  Setup, plain     Hold, project   Hold, hand-off  Hold, plain
   ==========  ======  ===============  ===============  ===============  ==============  ==============  ==============
   func        SS      30.76            30.76            31.05            22.88           22.88           23.01
   func        FF      216.20           216.09           216.10           4.97            4.97            4.92
   mbist       SS      30.76            30.76            31.05            22.88           22.88           23.01
   mbist       FF      216.20           216.09           216.10           4.97            4.97            4.92
   scan_shift  SS      691.24           691.24           691.26           22.88           22.88           26.26
   scan_shift  FF      826.67           826.67           826.67           4.97            4.97            8.54
   ==========  ======  ===============  ===============  ===============  ==============  ==============  ==============

The sign-off gives +38.7 ps of setup and +4.3 ps of hold at FF on this layout
(signoff-18).

Mended layouts
--------------

Run views-11 is ``make views`` at commit e577d15 on final-8 and g1200-8, as
``make -j2 final grade-1200-final`` rebuilt them at 2d55f18 on an empty build
folder (e577d15 changes only a floorplan test). It wrote both grades'
views, passed ``make check-views`` on both, and held the grade's abstract
equal to the 943 ps grade's::

    views: PASS, 622 inputs and hresetn with setup and hold arcs, and 368 outputs with clock-to-output ordered FF < TT < SS
    abstract check: PASS, build/vaf_1200/views/vaf.lef follows the L
    abstract compare: PASS, build/vaf_1200/views/vaf.lef equals build/views/vaf.lef in size 174.150 BY 174.150, outline, 1031 pins with 2702 shapes and 19 obstruction layers
    views: PASS, the hand-off constraints give the project's figures in the layout timer within 0.5 ps, and read into the plain timer at every corner

.. table:: Worst slack in ps, views-11 on final-8 (943 ps)

   ==========  ======  ===============  ===============  ===============  ==============  ==============  ==============
   Mode        Corner  Setup, project   Setup, hand-off  Setup, plain     Hold, project   Hold, hand-off  Hold, plain
   ==========  ======  ===============  ===============  ===============  ==============  ==============  ==============
   func        SS      24.02            24.02            28.08            10.76           10.76           10.57
   func        FF      215.81           215.81           215.86           4.26            4.26            4.22
   mbist       SS      24.02            24.02            28.08            10.76           10.76           10.57
   mbist       FF      215.81           215.81           215.86           4.26            4.26            4.22
   scan_shift  SS      679.73           679.73           679.73           10.76           10.76           25.64
   scan_shift  FF      822.56           822.56           822.57           4.26            4.26            7.39
   ==========  ======  ===============  ===============  ===============  ==============  ==============  ==============

.. table:: Worst slack in ps, views-11 on g1200-8 (833 ps)

   ==========  ======  ===============  ===============  ===============  ==============  ==============  ==============
   Mode        Corner  Setup, project   Setup, hand-off  Setup, plain     Hold, project   Hold, hand-off  Hold, plain
   ==========  ======  ===============  ===============  ===============  ==============  ==============  ==============
   func        SS      7.80             7.80             6.81             15.01           15.01           15.83
   func        FF      144.27           144.27           144.20           3.64            3.64            3.87
   mbist       SS      7.80             7.80             6.81             15.01           15.01           15.83
   mbist       FF      144.27           144.27           144.20           3.64            3.64            3.87
   scan_shift  SS      574.30           574.30           580.81           15.01           15.01           28.80
   scan_shift  FF      712.21           712.21           715.28           3.64            3.64            3.87
   ==========  ======  ===============  ===============  ===============  ==============  ==============  ==============

The plain timer's setup at SS lies 4.1 ps above the layout timer's on final-8
and 1.0 ps below it on g1200-8; neither worst path was traced. The sign-off
gives +38.1 ps of setup and +3.7 ps of hold at FF on final-8, and +9.3 ps and
+3.1 ps on g1200-8 (signoff-27, signoff-28). ``check-views`` reads the
insertion that the models carry on their clock pins at the least input slew::

    views: clk insertion FF 228.52, TT 298.68, SS 423.24 ps     (final-8)
    views: hclk insertion FF 54.69, TT 71.05, SS 99.33 ps       (final-8)
    views: clk insertion FF 197.34, TT 256.12, SS 359.58 ps     (g1200-8)
    views: hclk insertion FF 109.6, TT 145.63, SS 207.98 ps     (g1200-8)

Not checked
-----------

The abstract's pins carry no antenna figures. The ``mbist`` mode has no timing
model. The models leave out clock uncertainty and the path exceptions that
name a ``-through`` or ``-to`` point, as the timer warns when it writes them.
No top-level run has read the views.
