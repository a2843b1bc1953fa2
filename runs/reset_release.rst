=====================
Fabric reset release
=====================

The raw ``hresetn`` drives four registers of the AHB slave
(``ahb_hreadyout``, ``ahb_hresp``, ``pending`` and ``reset_seen``). The
block's constraints bound every reset port to one core period for setup and
cut its hold, and the sign-off lists this crossing with a reason only. The
bus releases ``hresetn`` on an ``hclk`` edge, so the release is timed as an
AHB input on the final layout, with the wires extracted for the timer, 5% OCV
and the functional mode's constraints.

``make check-reset-release`` at 0 to 1,100 ps after the mean ``hclk``
arrival, on the layout of final-4 (commit b20ee9f)::

    reset release: u_ahb_slave.ahb_hreadyout$_SDFFE_PP1P_/D at FF, setup +1238.5 ps, hold +11.8 ps
    reset release: u_ahb_slave.ahb_hresp$_SDFFE_PP0P_/D at FF, setup +1244.9 ps, hold +12.3 ps
    reset release: u_ahb_slave.pending$_SDFFE_PP0P_/D at FF, setup +1249.1 ps, hold +10.7 ps
    reset release: u_ahb_slave.reset_seen$_DFFE_PP_/D at FF, setup +1252.2 ps, hold +11.8 ps
    reset release: PASS at FF, hresetn from 0 to 1100 ps after the mean hclk arrival

The first runs of this check, on final-3, extracted the layout but never
handed the wires to the timer, so their margins were taken without wires.
The check now extracts for the timer before it reads the constraints, so that
the port budget also counts from the clock arrival with wires.

.. list-table:: Least slack over the four registers (ps)
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - final-3, no wires in the timer
     - +1,161.4
     - +27.7
     - +1,245.6
     - +9.0
   * - final-3, wires
     - +1,151.1
     - +32.1
     - +1,240.1
     - +10.9
   * - final-4, wires
     - +1,147.5
     - +30.9
     - +1,238.5
     - +10.7

With the release allowed 20 ps before the edge (``HRESETN_MIN_DELAY=-20``)
every register misses hold at FF (-7.7 to -9.3 ps on final-4) and the check
fails.

A first run of the same analysis, with the sign-off's FF parasitics, also
reported the fabric reset synchronizer's first stage at -0.7 ps of hold.
That register is a synchronizer stage and may resolve either way, so it is
not part of the check.

The timing models had setup arcs for ``hresetn`` but no hold arcs, since the
mode constraints cut its hold. The views are now written with ``hresetn``
timed as an AHB input, and ``make check-views`` requires both arcs at every
corner. On final-4 their hold constraint at the smallest slews is 55.2 ps at
FF, 71.7 ps at TT and 100.6 ps at SS after the ``hclk`` edge at the pin. The
synchronizer's first stage is part of that arc, which makes it tighter than
the four registers need. Before the change the check failed on the old views
with ``hresetn: no hold_rising arc`` at every corner.

Not covered: the check reads one functional-mode session a corner, with
parasitics extracted in the session rather than the sign-off's.
