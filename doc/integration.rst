Tekapo-ZC integration
=====================

Tekapo-ZC is the depth-tile compression subsystem between the ROP depth
caches and L2. It is delivered as one hard block, ``zc_top``, in ASAP7 at
1.41 GHz (709 ps). The block contains eight copies of the slice
(``u_slice_0`` to ``u_slice_7``), the sector switch, the configuration
registers, PLL control, the reset logic and the clocking team's PLL. Your
eight ROP partners connect to the slices through the north and south edges,
your eight L2 ports to the switch through the west and east edges, and the
block clocks all of them from its own PLL. The ports, registers and formats
are given in the Tekapo-ZC interface.

The block is not signed off. Every figure below names the run that made
it, and the items that are still open are listed at the end.

Outline and pins
----------------

The routed block of run rt25 is 890.688 x 546.558 um, with its origin at
the lower left corner. Slices 0 to 3 stand in the north row and slices 4 to
7 in the south row, mirrored about the x axis, each 192.618 x 192.510 um
and 5.76 um inside its edge. The spine between the rows holds the switch,
and the PLL (30 x 40 um) sits in the northwest corner at (5.184, 501.504)
um. Signals route on M2 to M7 inside the block. M8 and M9 carry the power
mesh, and the bumps stand above M9.

Every ROP pin lies on the die edge straight out from its slice's own pin,
so each ROP partner finds its three channels in the same order above or
below its slice. The L2 ports 0 to 3 use the west edge and 4 to 7 the east
edge, with the pins of the four ports interleaved over about 110 um around
the spine. The remaining control, reset, scan and PLL pins are on the west
edge beside slice 0.

The table below gives every signal pin group by edge, with its position
along the edge (x from the west edge for north and south, y from the south
edge for east and west). It was written by ``scripts/pin_map.py`` from the
DEF of run rt25 (``python3 scripts/pin_map.py build/zc_top/final.def``), and
you can regenerate it the same way from any later layout.

=====  ===============  ======  =============  =====  =========  =======
edge   pins             layers  direction      count  from (um)  to (um)
=====  ===============  ======  =============  =====  =========  =======
north  rop0_ev_*        M5      input, output  273    74.892     128.844
north  rop0_fill_*      M5      input, output  264    141.516    206.412
north  rop0_fill_req_*  M5      input, output  20     141.708    143.532
north  rop1_ev_*        M5      input, output  273    277.452    331.404
north  rop1_fill_*      M5      input, output  264    344.076    408.972
north  rop1_fill_req_*  M5      input, output  20     344.268    346.092
north  clk_out_north    M5      output         1      447.228    447.228
north  rop2_ev_*        M5      input, output  273    480.012    533.964
north  rop2_fill_*      M5      input, output  264    546.636    611.532
north  rop2_fill_req_*  M5      input, output  20     546.828    548.652
north  rop3_ev_*        M5      input, output  273    682.572    736.524
north  rop3_fill_*      M5      input, output  264    749.196    814.092
north  rop3_fill_req_*  M5      input, output  20     749.388    751.212
east   l2p7_rd_*        M4, M6  input, output  37     221.436    223.696
east   l2p5_rd_*        M4, M6  input, output  37     224.016    227.024
east   l2p4_rd_*        M4, M6  input, output  37     225.468    228.588
east   l2p6_rd_*        M4, M6  input, output  37     228.684    230.892
east   l2p6_rsp_*       M4, M6  input, output  138    240.300    294.972
east   l2p4_rsp_*       M4, M6  input, output  138    240.656    296.748
east   l2p5_rsp_*       M4, M6  input, output  138    241.356    295.212
east   l2p7_rsp_*       M4, M6  input, output  138    243.900    295.452
east   l2p5_wr_*        M4, M6  input, output  159    258.768    321.372
east   l2p7_wr_*        M4, M6  input, output  159    260.508    322.956
east   l2p4_wr_*        M4, M6  input, output  159    262.524    325.356
east   l2p6_wr_*        M4, M6  input, output  159    264.348    326.608
east   clk_out_east     M6      output         1      334.928    334.928
south  rop4_ev_*        M5      input, output  273    74.892     128.844
south  rop4_fill_*      M5      input, output  264    141.516    206.412
south  rop4_fill_req_*  M5      input, output  20     141.708    143.532
south  rop5_ev_*        M5      input, output  273    277.452    331.404
south  rop5_fill_*      M5      input, output  264    344.076    408.972
south  rop5_fill_req_*  M5      input, output  20     344.268    346.092
south  clk_out_south    M5      output         1      447.228    447.228
south  rop6_ev_*        M5      input, output  273    480.012    533.964
south  rop6_fill_*      M5      input, output  264    546.636    611.532
south  rop6_fill_req_*  M5      input, output  20     546.828    548.652
south  rop7_ev_*        M5      input, output  273    682.572    736.524
south  rop7_fill_*      M5      input, output  264    749.196    814.092
south  rop7_fill_req_*  M5      input, output  20     749.388    751.212
west   l2p1_rd_*        M4, M6  input, output  37     221.388    223.884
west   l2p0_rd_*        M4, M6  input, output  37     222.800    226.716
west   l2p3_rd_*        M4, M6  input, output  37     225.708    228.688
west   l2p2_rd_*        M4, M6  input, output  37     228.204    230.796
west   l2p1_rsp_*       M4, M6  input, output  138    239.676    297.948
west   l2p0_rsp_*       M4, M6  input, output  138    239.824    299.100
west   l2p3_rsp_*       M4, M6  input, output  138    241.020    299.536
west   l2p2_rsp_*       M4, M6  input, output  138    243.024    300.176
west   l2p1_wr_*        M4, M6  input, output  159    260.844    325.068
west   l2p2_wr_*        M4, M6  input, output  159    262.236    325.904
west   l2p3_wr_*        M4, M6  input, output  159    263.292    322.384
west   l2p0_wr_*        M4, M6  input, output  159    264.444    323.292
west   clk_out_west     M6      output         1      335.312    335.312
west   rst_n            M4      input          1      435.324    435.324
west   rst_out_n        M6      output         1      435.344    435.344
west   scan_en          M4      input          1      435.372    435.372
west   scan_in          M4, M6  input          8      435.408    435.600
west   scan_out         M4, M6  output         8      435.612    435.804
west   scan_mode        M6      input          1      456.784    456.784
west   pll_ctrl_*       M4, M6  input, output  39     489.900    495.948
west   ref_rst_n        M4      input          1      490.140    490.140
west   scan_clk         M4      input          1      496.380    496.380
west   pll_ref_clk      M4      input          1      496.476    496.476
=====  ===============  ======  =============  =====  =========  =======

The 7,194 signal pins are the layer's minimum width. The ``rop<N>_fill_*``
rows include the fill request pins, which lie inside their span. Note that
the pin positions follow the slice's abstract and the floorplan, so a new
slice layout moves them.

Clocks
------

================= =========== ==================================================
clock             frequency   use
================= =========== ==================================================
``pll_ref_clk``   100 MHz     PLL reference and the configuration port
``scan_clk``      100 MHz     every register in shift mode
core clock        1.41 GHz    made by the PLL inside the block, never at a pin
``clk_out_*``     1.41 GHz    core clock for your ROP and L2 partners
================= =========== ==================================================

Partner clocks
~~~~~~~~~~~~~~

You must clock every ROP and L2 partner from the ``clk_out_*`` output that
serves it, and from nothing else. Each output is tapped from the block's
clock trunk at the depth of the slice clock pins, so its edges leave within
50 ps of the same edges at a reference slice pin, at every corner. The
block's port budgets count from the mean clock arrival at its registers,
which is one slice insertion after the slice pins. Your partner must
therefore insert about as much delay between its clock pin and its port
registers as the block does between ``clk_out_*`` and its registers. The
residual error, within the window, and the skew of your own tree come out
of your share of each port budget.

These are the figures of run rt34 at SS and FF on the extracted wires
(``make clock-outputs-top``). The offset is the output's edge against the
mean of the eight slice clock pins, the advance is its distance ahead of the
mean register arrival, and the margin is the smaller of the setup and hold
slack of the 50 ps window.

================= ========================== ================== ========= ========= ======== ======== ========= =========
output            partners                   reference pin      offset SS offset FF ahead SS ahead FF margin SS margin FF
================= ========================== ================== ========= ========= ======== ======== ========= =========
``clk_out_north`` ROP of slices 0 to 3       ``u_slice_1/clk``  +4.7 ps   -0.5 ps   196.7 ps 137.2 ps 28.1 ps   29.4 ps
``clk_out_south`` ROP of slices 4 to 7       ``u_slice_5/clk``  +6.2 ps   +0.9 ps   195.2 ps 135.8 ps 20.9 ps   22.2 ps
``clk_out_west``  L2 ports 0 to 3            ``u_slice_0/clk``  -12.9 ps  +1.9 ps   214.3 ps 134.8 ps 27.0 ps   16.1 ps
``clk_out_east``  L2 ports 4 to 7            ``u_slice_3/clk``  -31.0 ps  -15.3 ps  232.4 ps 152.0 ps 23.4 ps   31.1 ps
================= ========================== ================== ========= ========= ======== ======== ========= =========

In the same run the block's registers are clocked 734.6 ps after the PLL
output on average at SS (516.0 ps at FF), and the slice clock pins come
ahead of them by 201.4 ps (136.7 ps at FF). The advance shrinks from the slow to the
fast corner, and your partner's tree shrinks with it, which is why the
window is specified against the slice pins rather than as a fixed advance.
Note that the slice's own registers sit 223.9 ps after its clock pin at SS
(r09, as the slice budgets count it), so they clock about 22 ps after the
block's other registers.

While ``scan_mode`` is 1, the outputs carry ``scan_clk``.

Reset
-----

The core reset request is ``rst_n`` low or the PLL out of lock. It is
synchronized on the core clock and pipelined to every load, so both its
edges take effect a fixed number of core cycles after the request.
``rst_out_n`` is the core reset as your partners must see it. It falls 4
core edges after the request falls (5 when the synchronizer's first stage
is metastable) and rises 4 (5) edges after the request rises.

=============================== ================= ======================================
port                            low after         note
=============================== ================= ======================================
``rst_out_n``                   4 (5) edges       output budget 355 ps
ROP readies                     5 (6)             stay low for the 256-cycle sweep after
                                                  release
L2 response readies             5 or 6 (6 or 7)
ROP fill valid                  6 (7)
L2 write and read valids        6 or 7 (7 or 8)
=============================== ================= ======================================

The later figure of a pair holds when a switch register takes the reset one
edge late, as its two-cycle path allows. Every ROP and L2 ready and every ROP
fill valid is therefore low within seven core cycles, and from the third
cycle in which ``rst_out_n`` is low. The L2 write and read valids are low
within eight, and from the fourth cycle in which ``rst_out_n`` is low. While
``rst_out_n`` is low, your L2 ports must drop every outstanding read and
partial transfer and drive no valid. The ROP readies fall one edge after
``rst_out_n``, so the slices accept nothing from your ROP partners during
the reset. After release each slice sweeps its size table to raw for 256
cycles, with its ROP ports not ready. A reset loses every compressed
surface, so you must not read back a compressed surface across a reset.

Hold ``rst_n`` low for at least 40 core cycles and ``ref_rst_n`` for at
least 4 reference cycles. Write the PLL control word while ``rst_n`` is
low, and release ``rst_n`` after the write's response, because a control
word write is refused while the core runs.

Port budgets
------------

Each budget is the delay that your side of a port may take within the
cycle, counted from the mean clock arrival at the block's registers. For an
input it is the latest time after that arrival at which your data reaches
the pin. For an output it is what your side needs after the pin, its wire
and setup included. The hold budgets are 0 in every case. The block
assumes a BUFx4 driver on each input and 5 fF on each output.

=================== ================ ============ ============= =====================================
ports               clock            input        output        note
=================== ================ ============ ============= =====================================
``rop<N>_*``        core clock       285 ps       285 ps
``l2p<M>_*``        core clock       355 ps       355 ps
``rst_out_n``       core clock                    355 ps
``pll_ctrl_*``      ``pll_ref_clk``  4,500 ps     4,500 ps
``scan_in``,        core clock       355 ps       355 ps        bounded to 2 ns, since ``scan_en``
``scan_out``                                                    is 0 in functional mode
every port (shift)  ``scan_clk``     2,000 ps     2,000 ps
=================== ================ ============ ============= =====================================

``rst_n`` and ``ref_rst_n`` are asynchronous and have no budget. The block
does not meet its side of the ROP and L2 budgets yet (see Open items).

PLL
---

The PLL (``u_pll``, macro ``zc_pll``) comes from the clocking team, and the
block holds only its abstract, so its cell is empty in the block's GDS and
you must merge the clocking team's layout in its place. The block needs
the following from it.

=============================== =====================================================
item                            requirement
=============================== =====================================================
reference                       ``pll_ref_clk`` at 100 MHz, straight from its pin
output frequency                reference x M / D, M = ``ctrl[9:0]``, D = ``ctrl[15:10]`` + 1
                                (reset word 0x248D gives 1.41 GHz)
period jitter                   at most 15 ps, which the 25 ps setup uncertainty includes
``ctrl`` timing                 setup 150 ps and hold 100 ps to the rising edge of
                                ``ref_clk``
lock                            rises 64 reference cycles after the word last changed,
                                asynchronous
output while unlocked           keeps running
pin loads                       ``ref_clk`` 1.2 fF, ``ctrl`` 0.6 fF, outputs up to 46 fF
supply                          ``VDDPLL`` and ``VSSPLL`` at 0.7 V, 3 mW
=============================== =====================================================

The output must keep running while the PLL is unlocked, because the core
reset is pipelined on the core clock and a lock loss takes effect only on
its edges. A PLL that stopped its output while unlocked would have to hold
lock low for at least 40 core cycles after the output returns. Never write
a control word with M = 0, which gives no core clock.

Supplies
--------

============ ======== ======================== ====================================
net          voltage  feeds                    feed points in sign-off
============ ======== ======================== ====================================
``VDD``      0.7 V    the slices and the top   570
``VSS``      0 V      the slices and the top   571
``VDDPLL``   0.7 V    the PLL alone (3 mW)     1, at (29.784, 521.104) um
``VSSPLL``   0 V      the PLL alone            1, at (27.184, 518.504) um
============ ======== ======================== ====================================

Timing is signed off at 0.63 V (SS). The core supply comes from bumps above
M9 at a pitch of 40 um for each rail, the ``VDD`` bumps centred at
x = 22.6 + 40i and y = 20 + 40j um and the ``VSS`` bumps offset by half a
pitch in both axes, so that no two bumps are closer than 28 um. Each pad is
16 um wide and covers one or two M9 straps of its net, and sign-off takes a
feed point on each strap under each pad, at the pad's centre. The points
are listed in the top's sign-off configuration, and
``scripts/power_sources.py`` finds them equal to the floorplan's record of
run rt19. The core grid is cut out over the PLL, and ``VDDPLL`` and
``VSSPLL`` have straps of their own on M8 and M9 with one feed point each
above the PLL. Your bump
map must place bumps at these points, or the block's IR drop must be
analysed again.

The static IR drop limit of 2% is shared between the levels:

============== ======= ======================== ====================================
level          share   result                   run
============== ======= ======================== ====================================
slice          0.6%    0.409% VDD, 0.327% VSS   r04
top            1.4%    3.99% VDD, 3.90% VSS     so07 (layout rt12), open
both together  2%      4.400% VDD, 4.231% VSS   ``make ir-sum`` on r04 and so07, open
============== ======= ======================== ====================================

Sign-off's solver applies each slice's 88.09 mW along the slice's middle,
and the drop peaks there (21.3 to 27.9 mV in so07). The VDD net carries
728 mW in that run.

Scan
----

The block has eight scan chains. Chain c runs from ``scan_in[c]`` through
the four chains of slice c and then through the top's own flops to
``scan_out[c]``. The reference-domain flops (68 of them) end chain 0.

============ ==================================== ============= ==========
chain        path                                 flops         run
============ ==================================== ============= ==========
0 to 6       slice c (4 x 6,183), then the top    29,068        r04, rt19
7            slice 7 (4 x 6,183), then the top    29,069        r04, rt19
============ ==================================== ============= ==========

In shift mode you set ``scan_mode`` and ``scan_en`` to 1. Both clock muxes
then give every register of both domains ``scan_clk``, the resets come
straight from ``rst_n`` and ``ref_rst_n``, and the PLL's lock has no effect.
Every port is timed with 2,000 ps of input and output delay against
``scan_clk``. For capture you keep ``scan_mode`` at 1 and set ``scan_en`` to
0. The scan flops shift through their inverting output, so ``scan_out[c]``
carries the bit shifted in, inverted once for every flop of the chain. Keep
``scan_mode`` and ``scan_en`` at 0 in functional mode.

The routed block's scan flush and four-state reset simulations pass on
run rt19.

Surface base changes
--------------------

Each slice keeps a 4-bit size code for each of its 8,192 tiles, and a tile
with code 0 is read as raw. A configuration packet whose ``surface_base``
differs from the one in force sweeps the slice's size table to raw, which
takes 256 cycles with the slice's ROP ports not ready. The old surface is
then retired, and its tiles read as raw, whatever L2 holds for them. Before you
change the base, you must therefore fill back every tile of the old surface
that will be read again and evict it raw (with compression disabled), or
discard the surface. Each slice holds its own copy of the base, so the ROP
of every slice must program the same base for one surface. A packet with
the same base changes only the compression setting and sweeps nothing.
Saving and restoring a surface's size codes is not built.

Open items
----------

=========================================== ============================================ ====================
item                                        figure                                       run
=========================================== ============================================ ====================
top sign-off                                not signed off; checks run in groups, every  so14 (rt34)
                                            miss listed; see the rows below
top setup at SS (ports only)                -54.0 ps, 1,654 endpoints, 29.42 ns in all   so14 (rt34)
top hold at the ports                       -6.4 ps at FF (shift mode -7.5 ps), worst    so14 (rt34)
                                            behind l2p1_rsp_data[28]; met at SS and TT
port inputs without a buffer                l2p0_rsp_valid and l2p1_rsp_valid            so14 (rt34)
flat setup across both levels, functional   +4.6 ps at SS (-49.9 ps on rt27, one row     rt34, rt27
                                            less in the core)
core clock insertion, budget 650 ps         828.8 ps at SS with the 5% derate (679.1 to  rt34
                                            789.3 ps without it)
core clock spread, budget 120 ps            138.2 ps at SS with the derate and the       rt34
                                            common-path credit (110.2 ps without)
slice clock insertion, budget 200 ps        192.5 ps mean, 215.5 ps latest at the        r09
                                            registers
top IR drop, share 1.4%                     VDD 1.79% (12.5 mV under slice 0, which has  so14 (rt34), rt31
                                            no M7 pair on its middle line); 1.33% with
                                            the pair (rt31, not adopted)
top abstract and GDS                        VSS shapes 27 nm outside the outline         handoff-check, rt34
port skew on scan_clk, shift mode           0.661 ns at SS against 0.5 ns on rt30; the   so12 (rt30); rt34
                                            reference domain now padded to the mean,
                                            not yet measured by the clocks audit
both resets together at minimum length      bench run reset_together fails its           bench
                                            interleave-copy rule by 3 to 5 cycles
slice budgets read off the routed top       ROP inputs 420.9 ps against 310 ps; only     rt34
                                            the earliest input arrivals adopted
surface save and restore                    not built
=========================================== ============================================ ====================

The slice budgets come from the routed top of run rt34 (Implementation
flow, Budgets from the routed top). Since the top repairs hold on
extracted wires, its delay cells raise the slice's output budgets less
than they did on rt19 (ROP 565 ps, switch 525 ps): rt34 asks 451.8
ps of the ROP outputs and 331.0 ps of the switch outputs, against the
plan's 310 and 340 ps. The ROP inputs ask 420.9 ps against 310 ps, since
the top's register tree, from which the ROP partners' budgets count, and
the slices' registers are timed with the OCV derate late against early
over some 750 ps of insertion. The slice keeps the plan's latest arrivals
and takes from the top only the earliest input arrivals, as far as its
own setup allows (20 ps ahead of its mean register clock at the ROP and
switch inputs in sign-off, 40 ps in its layout). These rows and the top's
setup and hold rows are one problem seen from the two levels.
