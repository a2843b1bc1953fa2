=================
Clock insertion
=================

The top balances its clocks against this block, so the integration notes give
the insertion delay of ``clk`` and ``hclk`` at the registers. ``make
clock-figures`` runs ``flow/clock_figures.tcl`` once for each corner, with that
corner's kit views alone, ``constraints/func.sdc``, propagated clocks and the
final wires extracted for the timer. Each figure is the rising arrival midway
between early and late, which removes the 5% derate, counted from the clock
edge at the input of the ``BUFx4_ASAP7_75t_R`` driver that the constraints put
on each port. ``clk`` reaches 11,251 flip-flops and the 18 clock pins of the
nine register files (a read and a write clock each), and ``hclk`` reaches 103
flip-flops. The lockup latch on each clock is not counted.

Final layout
------------

Run clock-figures-2 measured the layout of run final-4 (commit b20ee9f).

.. table:: Insertion and port registers on final-4 (ps), clock-figures-2

   ========  ======  =====  =====  ========  ==============  ===========
   Clock     Corner  Least  Mean   Greatest  Port spread     Port offset
   ========  ======  =====  =====  ========  ==============  ===========
   ``clk``   SS      322.1  341.2  406.0     31.0            +22.9
   ``clk``   TT      230.9  246.3  288.4     25.3            +18.4
   ``clk``   FF      179.1  191.4  221.0     22.8            +16.6
   ``hclk``  SS      153.3  154.0  154.4     1.1             -0.7
   ``hclk``  TT      107.3  107.8  108.2     0.9             -0.5
   ``hclk``  FF      81.0   81.4   81.8      0.8             -0.4
   ========  ======  =====  =====  ========  ==============  ===========

The greatest ``clk`` arrival is bank 0's read clock at every corner, and rests
on the register files' typical-only view. The flip-flops alone end at 364.0,
264.6 and 208.0 ps. The port spread is the greatest less the least arrival of
the 1,004 ``clk`` and 79 ``hclk`` port registers, and the offset is the
farthest that one of them lies from the flip-flops' mean. The SS and FF rows
agree with the ECO stage's own lines to 0.1 ps::

    clock figures: clk at SS, 1004 port registers, spread 31.0 ps, flip-flop mean 341.1 ps, worst +22.9 ps at u_fill_stage.fill_check_slot[0]$_DFF_P_/CLK
    port registers: func_slow clk, 1004 registers, mean arrival 341.2 ps, worst +22.8 ps at u_fill_stage.fill_check_slot[0]$_DFF_P_/CLK

On final-3, run clock-figures-1 had given a mean of 306.5 ps at SS and a port
spread of 26.3 ps. The rebuilt tree of final-4 is 35 ps longer at SS.

The script stops with exit code 1 when a clock is missing, reaches no
register, or leaves a figure unset. Run once with ``CLOCKS="clk core_clk"`` at
TT, it ended with ``clock figures: FAIL, no clock core_clk in
constraints/func.sdc`` and wrote no table.

Latency in the timing models
----------------------------

The Liberty views carry the latency. Each clock-to-output arc counts from the
clock port through the tree, each setup and hold arc is taken against the
clock at the port, and the clock pins have ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs.

The views that ``make views`` wrote on final-3 at commit 4963265 had been
timed without wires. ``flow/views.tcl`` extracted the layout, but the
extraction was never handed to the timer before ``write_timing_model`` ran.
Their values matched a timer with no wires at all, as clock-figures-1 found
at SS with zero slew and load:

.. table:: SS arcs of final-3 (ps), views of 4963265 against the timer

   ===================================  ===============  ===============  ========================
   Arc                                  ``vaf_SS.lib``   Timer, no wires  Timer, extracted wires
   ===================================  ===============  ===============  ========================
   ``clk`` tree, least / greatest       136.71 / 213.42  136.71 / 213.42  242.87 / 319.67
   ``clk`` to ``req_valid``, late       319.98           319.74           569.96
   ``fill_valid`` setup / hold          40.84 / 99.09    40.84 / 99.10    27.08 / 103.66
   ===================================  ===============  ===============  ========================

The views are now written from the SPEF that is handed off (see the record of
the hand-off views), and each session stops when a loaded net has no
parasitics. On final-4 the ``clk`` tree arcs read 303.6 / 399.2 ps at SS,
218.4 / 284.2 ps at TT and 169.9 / 218.3 ps at FF, against the greatest
arrival of 406.0, 288.4 and 221.0 ps above, which also counts the port
driver. The check of the reset release had extracted in the same way, and it
was run again with the wires (see the record of the reset release).

Not checked: the ``mbist`` and ``scan_shift`` modes, the sign-off's own
parasitics, the falling edge, and the arrival at the two lockup latches.
