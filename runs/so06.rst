so06: the top's whole sign-off run on rt12, twelve cores
========================================================

``signoff run signoff/zc_top.toml -j 12 --record`` on the routed top of run
rt12 (commit a4fdb85, feed points of 735931f), started at 18:25 UTC after the
slice's whole run so05 had passed. Nothing else heavy ran beside it; a small
script raised the out-of-memory score of the run's tool processes, so that a
shortage would end one tool rather than the run. Memory in use peaked at
43.7 GB of 47 while two equivalence proofs of some 9 GB each ran beside the
run's own 11 to 16 GB.

What it judged, in the order it reported:

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, equiv, rtl
   FAIL  crossings    10 of 12 items passed, 693 s
           fail other/u_cfg.*: u_pll_ctrl.*, u_ref_reset_sync.*: matches no crossing that an earlier entry has not taken
           fail pending/unlisted/func: nothing fails under the pending row zc_top:crossings:unlisted/func: remove the row
   PASS  placement, gatesim, mutants, power
   OPEN  electrical   12 of 13 items passed, 4456 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: l2p0_rd_ready [open: ...]
   PASS  grid
   FAIL  parasitics   3 of 4 items passed, 4462 s
           fail pending/*: nothing fails under the pending row zc_top:parasitics:*: remove the row
   FAIL  slack        23 of 37 items passed, 4481 s
           fail pending/output_hold/shift/*: nothing fails under the pending row zc_top:slack:output_hold/shift/*: remove the row
           fail output_setup/func/SS: -0.004909 ns (at least 0), u_pll/clk_out to clk_out_east [open]
           fail setup/func/SS: -0.074144 ns (at least 0), l2p5_rsp_tag[6] to u_switch.u_response.ingress[5].u_ingress.slot_one[140]$_DFF_P_/D; 1020 of 73235 endpoints miss, by 17.37 ns in all [open]
           fail hold/func/FF: -0.021225 ns (at least 0), l2p4_rsp_tag[6] to u_switch.u_response.ingress[4].u_ingress.slot_one[136]$_DFF_P_/D; 1159 of 73215 endpoints miss [open]
           fail hold/shift/SS: -0.026292 ns (at least 0), l2p1_rsp_data[55] to u_switch.u_response.ingress[1].u_ingress.slot_one[55]$_DFF_P_/D [open]
   PASS  corners
   FAIL  drc          3 of 4 items passed, 13219 s
           fail rule/V6.S.1-2-3: 179411 of 'Min. spacing between V6 : 45nm' at (758.67, 283.23) in zc_top, ...
           note: the deck ran on 990 of the die's 4950 windows; --seed draws others

The buffered ROP ports of rt12 cleared parasitics (every loaded net now has
parasitics), the ROP entries of port_buffers and the shift-mode output hold
at the PLL control outputs, whose pending rows then failed as rows under
which nothing fails; they are gone. The crossing entry for the reference flop
that ends chain 0 named three instance groups, of which only ``u_cfg.*`` has
such a flop in rt12 (``u_cfg.ready``); the entry now names that one.

The DRC failure is new to the record: so04 never reached it. The core grid
joins its M2 rails to its M7 straps by via stacks whose V6 arrays the grid
generator spaces 34 nm apart. A probe of the project's own (a 20 x 20 um
window clipped from the GDS around the first marker with KLayout's Python
module, run through sign-off's deck by hand) finds 592 V6.S.1-2-3 markers in
rt12's window; see runs/rt12.rst for the same probe on a layout with a cut
pitch on that stack.

IR drop: the VDD analysis ended at 3.99% (27.9 mV) against 1.4%, worst at
the slices' pins (``u_slice_2`` at 546.5, 443.1 um), with 4,425 cells of the
ROP bands under 0.690 V; VSS and the PLL's pair had not run.

When the working session had to end, at 22:40 UTC, the run had been going 4.25 hours.
Its two timing audits (func and shift at SS, one core each, port by port) had
written 4,012 of some 7,400 ports in 2.5 hours, and the IR analysis of VSS,
``levels``, ``goals`` and ``record`` waited behind them. The run ended with the
session, so so06 has no verdict. With the crossings, parasitics and slack
rows above, and drc, it would have been SIGNOFF FAIL.
