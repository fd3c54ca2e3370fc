tp01 to tp04: the top placed on a provisional slice
===================================================

Before the slice had an abstract, the top was placed with a provisional one:
a 150 x 150 um block with the slice's ports on M5 as the slice's floorplan
places them, M6 supply straps and timing arcs that spend exactly the slice's
port budgets (a slice input needs 684 ps minus its input budget, an output
arrives 684 ps minus its output budget after the clock). The die came out at
685.6 x 395.2 um. All four runs are at SS with ideal clocks, 5% OCV and
25 ps of uncertainty, after two rounds of setup repair and detailed
placement. Timing was read again in a separate session from the placed DEF,
and agreed with the flow's report within 0.6 ps of WNS. The tables give the flow's
figures and the separate session's count of failing endpoints.

tp01 (no regions) missed by 104.5 ps. Its worst endpoints were the slices'
``interleave`` pins, fed from the single core copy in the west column, the
L2 response readies gated with the switch's reset branch, and the L2 write
data outputs:

.. code-block:: text

   -104.8 u_slice_7/interleave[0] <- u_pll_ctrl.interleave[0]$_DFFE_PP_/QN
    -89.0 l2p7_rsp_ready <- g_reset_branch[8].stage_2$_DFF_P_/QN
    -66.7 l2p7_wr_data[49] <- u_switch.u_write.egress[7].u_egress.read_slot$_SDFFE_PP0P_/QN

The interleave copy changes only while the core is held in reset, and the
switch's readies are released once after a reset, when nothing is in flight
for at least the slices' 256-cycle sweep. Both now have multicycle paths
(4 and 2 cycles). tp02 placed the same netlist with them. The L2 write data
outputs were then the worst paths on every port: a chain of six to twelve
inverters ran from the FIFO's select to the port buffer, because the placer
pulls each port FIFO toward the eight links that feed it.

Inclusive regions were then tried for the switch's register stages (the
flops alone carry module names, so the gates between them follow by wire
length):

================================================ ========== ========== ===========
regions                                          WNS        TNS        failing
================================================ ========== ========== ===========
none (tp02)                                      -85.5 ps   -63.3 ns   1,568
all stages at their pins, slice and port bands   -317.2 ps  -342.4 ns
port FIFOs, both directions                      -266.4 ps  -507.1 ns
port FIFOs and arbiters, spine-end merges        -465.9 ps  -186.1 ns
L2 output FIFOs only (tp03)                      -146.5 ps  -17.1 ns   1,118
================================================ ========== ========== ===========

Holding both ends of a link fixes the stages that the link must span within a
cycle, and the long links then fail. Holding only the FIFOs that drive the L2
pins removed most of the output misses, and the settings keep that
(``place(regions)``). The first region attempt, made in the floorplan, was
lost at the scan swap, which rebuilds every flop outside its group, so the
regions are now made in the top's global placement stage.

tp04 ran the constraints that the first early sign-off run asked for: the
scan ports bounded instead of cut (chain 0 starts in the reference domain),
the partner clocks in shift mode, and port entries for ``rst_out_n``, the scan
ports in the functional mode and every port in shift mode. The early run on
tp04 passed lock, placement (taps), exceptions, constrained and sdc.

==================== ========== ========== ========== ==========
figure               tp01       tp02       tp03       tp04
==================== ========== ========== ========== ==========
WNS                  -104.5 ps  -85.5 ps   -146.5 ps  -213.7 ps
TNS                  -38.5 ns   -63.3 ns   -17.1 ns   -13.9 ns
failing endpoints    1,334      1,568      1,118      926
hold WNS (ideal)     -10.0 ps   -7.1 ps    -7.1 ps    -7.1 ps
==================== ========== ========== ========== ==========

tp04's worst endpoint is one outlier, ``l2p4_wr_data[12]``, whose select gate
(an OAI22xp33) drives a long wire with a 420 ps slew that repair left alone.
The provisional views were never committed, and nothing here was routed or
given a clock tree.
