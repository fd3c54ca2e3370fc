rt06 and rt07: the top routed to GDS, and flat timing
=====================================================

With the spine of run rt05b the top went through its clock tree, global and
detailed routing, the ECO stage, extraction and the GDS merge. Detailed
routing ended with no violations in both runs, in about 100 s on 8 threads,
and global routing with every overfull gcell edge still holding free tracks:

.. code-block:: text

   [INFO GRT-9010] 10716 gcell edges exceed the adjusted capacity by 11034 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

rt06 (commit 060dfa0) kept the tree of run ct02. After the tree the top's
registers sat at 605 ps on average, 65 ps ahead of the slices' registers
(slice pins at 464 ps and 205 ps inside), and hold repair added some 14,000
delay cells. The worst setup paths run from the L2 inputs into the enables
of the port FIFOs' clock gates, which sit early in the tree and asked 107
to 115 ps of setup in their DC versions.

rt07 bars the DC clock gates (58 ps of setup in the plain ones) and pads the
register root until the top's registers meet the slices' own (665.5 ps on
average against an aim of 669.5 ps), so that the ports' hold and the skew
across the two levels hold.

Flat timing reads the routed top with eight copies of the routed slice and
their SPEF, one mode and corner a session, between registers and memories
(ports are judged by each level's sign-off):

=============================================== ============ ============
figure                                          rt06         rt07
=============================================== ============ ============
top final stage, setup WNS (SS)                 -70.2 ps     -97.4 ps
top final stage, setup TNS                      -4.52 ns     -18.77 ns
top final stage, hold WNS (SS and FF)           -87.9 ps     -45.3 ps
flat, functional, setup WNS at SS               -10.9 ps     -23.9 ps
flat, functional, hold WNS at SS                +21.7 ps     +7.5 ps
flat, functional, hold WNS at FF                -9.8 ps      +3.7 ps
flat, shift, hold WNS at SS                     -528.5 ps    -606.7 ps
flat, shift, hold WNS at FF                     -401.2 ps    -456.6 ps
flat, core clock sinks after u_pll/clk_out, SS               618.6 to 797.8 ps
detailed route violations                       0            0
=============================================== ============ ============

rt07 is kept: hold closes across the two levels, which needs no more
repair, while its setup misses stand at the port clock gates as before.
Its remaining misses are listed in ``signoff/pending``. The shift-mode hold
misses are functional paths from the reference domain's interleave
registers into the switch's FIFO data pins, which load their scan inputs in
that mode; they are listed and not answered by an exception.

In rt07 the scan flush of the top's eight chains (29,068 flops each, through
the slices' chains) and the four-state reset of all 55 control outputs
passed on the routed netlists (``make scan-top``, 680 s, and ``make
xreset-top``, 27 s).

rt08 (commit 8a00bf0) is rt07 with the slice pitch narrowed so that every
channel is 9.942 um. Its placement came out differently: the flow's own
timer reads -118.8 ps of setup and -55.3 ps of hold after the final stage,
again at the L2 ports' clock gates, while flat timing between registers
meets setup (+9.9 ps at SS) and hold (+15.7 ps at SS, +3.6 ps at FF) in the
functional mode. The shift-mode hold misses (-587.6 ps at SS, -444.2 ps at
FF) and the clock's spread (170.1 ps at SS, 122.1 ps at FF, earliest early
to latest late sink) remain. ``make targets-top`` passed every layout target
on it.
