so04: the top's whole sign-off run
==================================

The routed top of run rt10 (commit aba2a40) ran alone through
``signoff run signoff/zc_top.toml -j 2 --record`` after run so03's attempt
beside other work was ended for memory. The sign-off process alone held
about 15 GB, and each equivalence proof up to 12 GB. A slice run started
beside it was stopped twice by a memory watch run by hand, so that the top
would not be the one to go.

The checks that passed include equivalence of the routed netlist with the
synthesized one and with the RTL (scan_en held at 0, the scan outputs left
out as ``[[inserted]]``), which the stitch order of rt09 on made possible:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 552 s
   PASS  rtl          6 of 6 items passed, 1734 s
   PASS  bench        11 of 11 items passed, 5692 s
   PASS  grid         11 of 11 items passed, 6511 s
   PASS  gatesim      14 of 14 items passed, 8183 s

Its failures, each now a row of ``signoff/pending``:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 2308 s
           fail unlisted/func: 9 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to u_slice_7.scan_in[0] (core_clk), u_cfg.lock_lost (ref_clk) to scan_out[0] (core_clk).
   FAIL  parasitics   0 of 3 items passed, 7553 s
           fail SS: 4456 of 163525 loaded nets have no or partial parasitics (unrouted or open?): rop0_ev_cfg, ...
   FAIL  electrical   12 of 13 items passed, 7553 s
           fail port_buffers: 4458 ports meet logic with no buffer or pad between: l2p0_rd_ready, l2p1_wr_ready, rop0_ev_cfg, ...
   FAIL  slack        24 of 36 items passed, 7570 s
           fail setup/func/SS: -0.068447 ns (at least 0), l2p1_rsp_valid to u_switch.u_response.ingress[1].u_ingress.u_slot_one_gate.u_icg/ENA; 352 of 73235 endpoints miss, by 4.569 ns in all
           fail hold/func/FF: -0.045118 ns (at least 0), rop4_ev_data[99] to u_slice_4/rop_ev_data[99]; 2571 of 73215 endpoints miss, by 51.97 ns in all
           fail output_hold/shift/SS: -0.48762 ns (at least 0), u_cfg.pll_ctrl_rsp_data[6]$_SDFF_PP0_/QN to pll_ctrl_rsp_data[6]; 20 of 3711 endpoints miss, by 9.596 ns in all
   FAIL  ir           0 of 4 items passed, 7993 s
           fail drop/VDD: 1.5971 % (at most 1.4), 11.2 mV at clock_trunk_141279 (42.174, 382.05)
           error drop/VDDPLL: power.sources: ['M9', 29.784, 455.056] lies on no wire of VDDPLL

Two of them were faults of the configuration, mended after the run
started. The new stitch order makes two scan crossings in the functional
mode, which are now listed with their reasons. The top's feed points had
been copied from an earlier floorplan, 502 and 461 of the 570 points a rail
and the PLL's points 55 um below its straps; the configuration now holds the
floorplan's record, and ``make sources-top`` fails when the two differ.
Neither has been shown by a run yet.

The ROP ports are wired straight onto the slices' pins and held from repair.
That leaves their nets without wire, hence without parasitics, their ports
without a buffer, and their hold to the slices' pins without repair. Buffering
them at the top is the next change. The setup misses at the L2 ports' clock
gates are those of rt08 and rt10. The shift-mode output hold at
``pll_ctrl_rsp_data`` comes from the reference-domain registers, which get
``scan_clk`` some 580 ps before the core registers whose mean arrival the
port budget counts from.

How it ended
------------

After the earlier part of this record was written, two more checks passed:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 19292 s
   PASS  mutants      2 of 2 items passed, 24294 s

The run was still in its DRC windows (215 of 972 reports written, 7.4 hours
in) when the machine's session ended, and it ended with it: ``drc``,
``routing``, the timing audit, ``levels``, ``goals`` and ``record`` have no
result, and there is no verdict. One of its windows, run again by hand alone,
took 2 minutes 5 seconds and 437 MB, so the 972 windows need some 32 hours of
one core. On two cores no whole run of the top can end within a working
session; the next whole run, so06, runs on twelve.
