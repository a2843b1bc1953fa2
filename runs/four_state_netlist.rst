=============================
Four-state run of the netlist
=============================

The four-state check had run on the RTL only. The same bench was run on the
final netlist of final-3 (``build/eco/final.v``, 59,352 cells) with the kit's
cell models, the register file models and no delays, starting from X. The run
takes under two seconds.

The first run checked every output as the RTL run does, and failed::

    four state: clk edge 6: scan_out is fXxX
    four state: checked 347 clk and 131 hclk edges, 342 unknown values
    four state: FAIL, 342 unknown values on control outputs

Only ``scan_out`` was unknown. In the RTL it is tied low, but in the netlist
each bit is the last flip-flop of a chain. At clk edge 25 nine of its 16 bits
were still unknown (``11111x1xxxxxxxx1`` in a binary print of a scratch
copy), because those chains end on registers without a reset, which hold X
until data reaches them. ``scan_out`` is read only in scan shift. The bench now takes ``+netlist``, which leaves
``scan_out`` unchecked and keeps every other check::

    four state: index 3 gave its vertex after 31 cycles
    four state: index 4 gave its vertex after 12 cycles
    four state: checked 347 clk and 131 hclk edges, 0 unknown values
    four state: PASS

``make check-four-state-netlist`` runs it, as part of ``make own-checks``.
Without ``+netlist`` (``FOUR_STATE_NETLIST_OPTIONS=``) it fails as above.

Not checked: delays and glitches, and any value of ``scan_out`` in the
functional modes.
