c03: slice chains stitched again by clock leaf
==============================================

In runs c02 and r02 hold repair added 20,566 delay cells, most of them on
the SI paths of the scan chains. The chains are stitched by place after
global placement, in 5.4 um bands, before the tree exists. Consecutive
flops then often sit on different leaves, and their SI path sees the skew
between the two leaves. A count of hold slack on the SI pins right after the
tree of run c02 gave 4,486 below 0 and 9,362 from 0 to 10 ps, the hold
margin.

The clock tree stage now stitches each chain again after the tree, with the
same flops and the same first and last flop. It groups the flops by the net
on their clock pin, visits the groups up the west half of the chain's strip
and down the east half in bands, and goes to the nearest flop within a
group. Three orders were compared on the same tree before the stage was
changed:

============================== ============== ============== ==============
order                          changes of     SI pins under  SI wire (HPWL)
                               leaf           10 ps of hold
============================== ============== ============== ==============
by place (c02)                 20,223         13,848         185,977 um
by leaf in stretches of 48     10,236         7,428          198,408 um
by leaf in 12 um bands (c03)   2,960          1,710          228,982 um
============================== ============== ============== ==============

An order by each group's mean place in the chain (tried first) also gave
about 2,960 changes, but its SI wires were long enough to add 13% to the
routed wire, and global routing reported 7,789 gcell edges over the adjusted
capacity instead of 591.

The same stage now also gives the leaf that an SRAM clock pin joins a
BUFx12f. Sign-off of run r02 had failed the clock slew limit of 60 ps at TT
on 20 registers (88.2 ps), all on the leaf that took
``u_size_table.g_bank[0].u_bank.u_ram/clk`` 27.7 um from its driver.

=================================== ============ ============
figure                              r02          r03
=================================== ============ ============
delay cells from hold repair        20,566       5,403
cells (fillers and decaps aside)    123,378      107,685
utilization                         70.1%        67.5%
routed wire                         1,007,616 um 1,044,727 um
setup WNS at SS, extracted          +7.2 ps      +0.8 ps
hold WNS at FF, extracted           +2.6 ps      +3.0 ps
=================================== ============ ============

The chains of the final layout were traced from ``scan_in[n]`` to
``scan_out[n]`` by the floorplan check's chain rules on ``final.def`` and
hold 6,182, 6,183, 6,183 and 6,183 flops. Setup has less margin than in run
r02. Its worst path after global routing is the same in both runs, from
``sw_wr_ready`` to the enable of ``clockgate$_270``, whose clock arrives
early in the tree. Why run r03 ends at +0.8 ps against +7.2 ps in run r02
was not traced further.
