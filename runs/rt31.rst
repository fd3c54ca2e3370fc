rt31: the top's grid with a middle M7 pair over every slice column
===================================================================

Sign-off's ir check on rt30 read VDD 1.80% against the top's 1.4%, with
12.6 and 12.0 mV at the nodes of slices 0 and 4 (column 0) and 6.9 to
8.5 mV at the other slices' (run so11). Sign-off takes each slice's
current in at its middle, and the floorplan puts a pair of M7 straps on
each column's middle line for it. A read of rt30's DEF finds that pair
over columns 1 to 3 only (VDD at 344.337, 546.897 and 749.457 um). All
columns share one offset, the slice pitch (202.56 um) is no multiple of
the strap pitch (10.8 um), and over column 0 the pair's VSS strap ends
0.079 um from a regular VDD strap, within the wide-metal spacing, so the
grid generator dropped the pair without a message.

rt31 gives each column its own offset, the nearest to the middle that
keeps 0.5 um from the regular pairs (``floorplan: M7 pair of slice column
0 at offset 140.617, -0.812 from its middle``; columns 1 to 3 at -0.388,
-0.388 and -0.128). It is built from branch ir-column0 (commit ceff155)
with ``make final-top``, on the same slice r07 and the same synthesized
netlist, at eight threads, and judged with ``signoff run ... --only ir``
and ``make flat-top``.

=============================================== ============ ============
figure                                          rt30         rt31
=============================================== ============ ============
ir, VDD (sign-off, limit 1.4%)                  1.80%        1.33%
ir, VSS                                         1.36%        0.95%
ir, VDDPLL and VSSPLL                           1.22%, 0.88% 1.22%, 0.88%
flow's timer, setup at SS (ports)               -131.2 ps    -101.0 ps
flow's timer, TNS                               -65.0 ns     -52.7 ns
flow's timer, hold                              -1.8 ps      -12.1 ps
flat timing, functional setup at SS             +7.6 ps      -23.0 ps
flat timing, hold at SS and FF                  +20.4, +5.9  +18.5, +5.9
insertion at SS with the derate                 851.9 ps     866.4 ps
spread at SS with the derate                    163.9 ps     169.1 ps
=============================================== ============ ============

.. code-block:: text

   drop/VDD pass 1.3349 % (at most 1.4), 9.34 mV at clock_trunk_152126 (42.174, 392.85)
   drop/VSS pass 0.95143 % (at most 1.4), 6.66 mV at clkbuf_leaf_1_net38890 (296.676, 241.92)
   flat timing: func setup at SS FAILED (WNS -23.0 ps)

The grid fix works: every supply passes, and the worst VDD node moves to
the west trunk's buffers. The straps changed the placement, though, and
the flat functional path between the switch's response ingress registers
(``ingress[1].slot_zero[136]`` to ``ingress[2].read_select[8]``) now
misses by 23.0 ps, the clock grew by 15 ps, and the flow's hold repair
left -12.1 ps. rt31 is therefore not adopted, and the branch's commit
waits for the next layout, whose flat margin has to be restored with it.
The rest of sign-off was not run on rt31.
