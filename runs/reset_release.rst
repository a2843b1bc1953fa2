=====================
Fabric reset release
=====================

The raw ``hresetn`` drives four registers of the AHB slave
(``ahb_hreadyout``, ``ahb_hresp``, ``pending`` and ``reset_seen``). The
block's constraints bound every reset port to one core period for setup and
cut its hold, and the sign-off lists this crossing with a reason only. The
bus releases ``hresetn`` on an ``hclk`` edge, so the release was timed as an
AHB input on the final layout of final-3, with the parasitics extracted in
the session, 5% OCV and the functional mode's constraints.

``make check-reset-release`` at 0 to 1,100 ps after the mean ``hclk``
arrival::

    reset release: u_ahb_slave.ahb_hreadyout$_SDFFE_PP1P_/D at FF, setup +1245.6 ps, hold +10.5 ps
    reset release: u_ahb_slave.ahb_hresp$_SDFFE_PP0P_/D at FF, setup +1251.2 ps, hold +11.4 ps
    reset release: u_ahb_slave.pending$_SDFFE_PP0P_/D at FF, setup +1255.7 ps, hold +9.4 ps
    reset release: u_ahb_slave.reset_seen$_DFFE_PP_/D at FF, setup +1259.8 ps, hold +9.0 ps
    reset release: PASS at FF, hresetn from 0 to 1100 ps after the mean hclk arrival

.. list-table:: Least slack over the four registers
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +1,161.4 ps
     - +27.7 ps
   * - FF
     - +1,245.6 ps
     - +9.0 ps

With the release allowed 20 ps before the edge (``HRESETN_MIN_DELAY=-20``)
every register misses hold at FF (-8.6 to -11.0 ps) and the check fails.

A first run of the same analysis, with the sign-off's FF parasitics, also
reported the fabric reset synchronizer's first stage at -0.7 ps of hold.
That register is a synchronizer stage and may resolve either way, so it is
not part of the check.

The timing models had setup arcs for ``hresetn`` but no hold arcs, since the
mode constraints cut its hold. The views are now written with ``hresetn``
timed as an AHB input, and ``make check-views`` requires both arcs at every
corner. Their hold constraint at the smallest slews is 48.0 ps at FF, 61.2 ps
at TT and 87.3 ps at SS after the ``hclk`` edge at the pin. The synchronizer's
first stage is part of that arc, which makes it tighter than the four
registers need. Before the change the check failed on the old views with
``hresetn: no hold_rising arc`` at every corner.

Not covered: the check reads one functional-mode session a corner, with
parasitics extracted in the session rather than the sign-off's.
