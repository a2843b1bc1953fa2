=======================
Register file clocking
=======================

In run cts-1 the register files' clock pins were connected to the nearest
leaf net after the tree was built. One leaf (``clknet_leaf_207``) took eight
macro clock pins of 25 fF each, 48 um away, and the macros were clocked at
618 ps against 375 to 395 ps at the flip-flops.

::

    cts v1: setup -152.9 ps, hold -151.7 ps before repair

The run was stopped. Each register file now gets its own buffer, a copy of the
nearest leaf buffer on the same input net, so the macro's clock arrives with
the flip-flops around it.

.. list-table::
   :header-rows: 1

   * - Run
     - clk latency
     - Setup before repair
     - Hold before repair
   * - cts-1
     - 375 to 395 ps, macros 618 ps
     - -152.9 ps
     - -151.7 ps
   * - cts-2
     - 375 to 395 ps, skew 20.4 ps
     - -3.6 ps
     - -69.4 ps

After repair cts-2 had +11.2 ps of setup and +14.8 ps of hold in all six
scenes. Bank 0 still arrived at 472 ps, because its nearest leaf is 48 um away.
