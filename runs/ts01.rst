ts01: first synthesis of the top
================================

The first synthesis of the top, with the eight slices and the PLL read as
Liberty cells (commit 226793d), gave 48,339 cells: 48,330 standard cells,
eight slices and the PLL. 19,437 of them are registers and 168 clock gates,
on 8,167 um2 of standard cells. The run took about 12 s of CPU on 8 threads.
The log read:

.. code-block:: text

   [FLOW-040] 48339 cells, 19437 of them registers, area 189367.0; the clock of 709 ps
   is missed by 239 ps, at core_clk, by an estimate of the layout
   [FLOW-046] the latest path runs from u_switch.u_read.egress[4].u_egress.read_slot$_SDFFE_PP0P_/QN
   to l2p4_rd_valid

The slice's views were a provisional abstract made from its ports at
150 x 150 um, so the macro area and the miss at the slice pins are not final.
Resynthesis with the placed slice's views gave 48,565 cells (48,556 without
the macros) and 8,174 um2.

================================ ============ ===========================
figure                           ts01         plan
================================ ============ ===========================
standard cells                   48,330       38,000
registers                        19,437
registers in the switch          19,336
clock gates                      168
standard-cell area               8,167 um2
estimated miss                   239 ps
================================ ============ ===========================

The count is 27% above the plan's 38,000 for the top, as the switch's quick
mapping (61,845 cells) had foreseen, and below the specification's 76,000.
All but about a hundred of the registers are the switch's FIFO slots, link
stages and landing registers. The worst estimated paths are the L2 port
outputs, which have one select level and a port buffer behind the FIFO's
read pointer, against 355 ps of outside delay.

Before this run, the first constraint set missed by 3,610 ps on the path from
``ref_rst_n`` to ``pll_ctrl_ready``, because a 1 ns bound on an asynchronous
path to an output also subtracts the port's 4.5 ns of output delay. The paths
into output ports now get their own bound (the 1 ns inside the top plus the
port's budget).
