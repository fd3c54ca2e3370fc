rt09 and rt10: scan order at the top, and the partner clock pins
================================================================

The top's sign-off had failed ``equiv`` and ``rtl`` on the eight slices'
``scan_in[0]`` (run so02), because the stitch put the top's own flops
between each ``scan_in[c]`` port and its slice. From rt09 on, chain c enters
slice c at ``scan_in[0]``, runs through the slice's four chains, and then
through the top's flops to ``scan_out[c]``. The slices' inputs keep the
connections of the RTL, and only the scan outputs, listed under
``[[inserted]]``, change at layout.

rt09 showed two faults. Detailed routing left one M5 spacing violation at
the die's south edge, where placement had put ``clk_out_south`` 60 nm from
the via pads under an M7 strap pair:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:clk_out_south net:VSS
   	bbox = (445.0440, 0.0000) - (445.1040, 0.0270) on Layer M5

And flat timing in the shift mode still missed hold on a chain link, since
the stitch had traded a synchronizer's second stage for the last plain flop
of chain 0, which is now a reference-domain flop. That flop then fed a core
flop 560 ps later in the tree. Besides it, the interleave setting's paths
into the first stages of its synchronizer missed hold in that mode.

rt10 (commit aba2a40) places the two partner clock pins on the M5 track of
their 4 um window farthest from the M7 straps (1.42 um clear), trades
synchronizer stages only within a clock domain, and drops the shift-mode
hold check into the two synchronizer D pins, because with ``scan_en`` at 1
every scan flop loads SI. The chain tracer of ``make scan-top`` now also
checks every SE pin against ``scan_en``.

=============================================== ============ ============
figure                                          rt09         rt10
=============================================== ============ ============
detailed route violations after the ECO stage   1            0
top final stage, setup WNS (SS)                 -70.1 ps     -56.1 ps
top final stage, setup TNS                      -19.98 ns    -3.11 ns
top final stage, hold WNS                       -38.5 ps     -42.2 ps
flat, shift, hold, violating paths at SS        3 (-568.2)   0
flat, shift, hold, violating paths at FF        3 (-432.1)   0
=============================================== ============ ============

The shift-mode counts come from the flat timing script changed to list
every path with negative hold slack, run by hand on each routed top. The
setup misses of the final stage stand, as in rt08, at the clock gate
enables of the L2 ports' FIFOs and at the ingress registers behind them.
Those gates sit about 195 ps ahead of the register that the port budgets
count from. The final stage's path report lists hold at SS only, where the
misses are at ROP inputs of the slices (-25.7 ps and less); where its
-42.2 ps lies was not read.
