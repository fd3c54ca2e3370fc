c02: slice clock tree with SLVT buffers
=======================================

The first tree (run c01) was built from the placement of run p05 with LVT
buffers from BUFx4 to BUFx12f, leaves of up to 20 registers within 40 um and
a skew limit of 30 ps. The tree builder reported this for it:

.. code-block:: text

   [INFO CTS-0901]  Latency 293.0 - 310.8 ps, skew 17.8 ps, largest slew at a register 53.7 ps
   [WARNING CTS-0927] core_clk reaches a clock gate or divider 170.5 ps before its last register.

That is about 100 ps over the 200 ps budget from the clock pin to the
registers. Each level of LVT buffers took 35 to 45 ps at SS, and 24,731
registers need seven to nine levels. In run c01 three SRAM clock pins were
also joined to leaves behind clock gates, because the stage took any leaf
that was nearest. The stage now follows each leaf up through the tree's
buffers and takes only leaves of the SRAM's own net (``clk``).

Run c02 uses SLVT buffers from BUFx4 to BUFx24 with a BUFx16f root, and
leaves of up to 24 registers within 50 um. Larger clusters (30 within 60
um), a slew aim of 45 to 80 ps, inverters and stronger clock gates were
tried in the same session, and none brought the latest register under
245 ps:

=================================== ============= =============
figure                              c01           c02
=================================== ============= =============
tree latency (tree builder, SS)     293 to 311 ps 235 to 258 ps
tree buffers                        2,863         1,628
setup WNS after repair (estimate)   -4.1 ps       +1.1 ps
hold WNS after repair (estimate)    +9.9 ps       +9.6 ps
cells                               122,761       118,902
utilization                         71.0%         69.2%
=================================== ============= =============

The miss of run c01 ran from ``sw_wr_ready`` to the enable of a clock gate,
whose clock arrives about 170 ps before the registers' in this tree.

Hold repair at SS and FF with a margin of 10 ps added 15,970 delay cells in
run c02, mostly HB1xp67. A count of hold slack on the SI pins before that
repair gave 4,486 below 0 and 9,362 from 0 to 10 ps. The chains are
stitched by place before the tree, so that neighbours in a chain often sit
on leaves whose arrivals differ by 20 to 40 ps. An LVT tree gave the same
spread of SI slack, so the cells are not a cost of the SLVT tree.
