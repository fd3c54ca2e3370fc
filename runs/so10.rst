so10: release 1.0's sign-off run
================================

``make signoff`` from a clean clone of commit 538d3a6, with ``build/`` a
link to an empty folder, started at 14:10 UTC on a machine of 15 cores and
48 GB. It rebuilt both levels from RTL to GDS (the same databases as runs
r04 and rt25), ran sign-off on the slice, the project's own checks, and
sign-off on the top.

Slice and project checks
------------------------

.. code-block:: text

   SIGNOFF PASS zc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: slice passed in 2349 s
   signoff: flat-timing open in 143 s, checks on the pending list:
       OPEN zc_flat_insertion_SS  (latest sink 813.6 ps after u_pll/clk_out, limit 650 ps)
       OPEN zc_flat_spread_SS     (122.1 ps between the earliest and latest sink, limit 120 ps)
   scan-slice, scan-top, scan-bad, reset-slice, reset-top, floorplan-slice,
   targets-slice, targets-top, sources-top, clock-slice, clock-outputs: passed

Flat timing met setup and hold in both modes at SS and FF (functional
setup +9.9 ps, hold +18.2 ps at SS and +7.9 ps at FF).

Top
---

The top's whole run did not finish. It ran out of memory twice:

* The first run (``-j 12``, the script's setting) was killed at 15:42 UTC,
  600 s in, while an early sign-off run of the placed top, which is not
  part of the release run, ran beside it until it was stopped.
* The same run again, alone, was killed at about 16:25 UTC by the kernel's
  out-of-memory handler, in the mutants check's two equivalence proofs
  (yosys, 11 and 12 GB each) beside the run's own process (13 GB) and its
  timing sessions. Before that it had given:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   OPEN  bench        15 of 16 items passed   (run/test=reset_together,seed=9, listed)
   ERROR coverage     1 of 2 items passed     (stops on the same run)
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  rtl          6 of 6 items passed

The checks that it had not reached were then run alone in the same build,
without the mutants check (``--only`` with every other check, ``-j 10``):

.. code-block:: text

   FAIL  crossings    9 of 11 items passed
         fail synchroniser/u_cfg.interleave*: u_cfg.interleave[0] reaches scan_out[0], which is no flip-flop
   OPEN  gatesim      22 of 24 items passed   (test=reset_together,seed=9 on both netlists, listed)
   PASS  power        4 of 4 items passed
   PASS  grid         11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 5 ports meet logic with no buffer or pad between: l2p0_rd_ready, l2p0_rsp_valid, ...
   FAIL  slack        32 of 36 items passed
         fail output_setup/func/SS: -0.072251 ns, u_cfg.interleave[0]$_DFFE_PP_/QN to scan_out[0]
         fail setup/func/SS: -0.084795 ns, l2p7_rsp_tag[6] to ...ingress[7]...slot_one[140]; 3329 of 75455 endpoints  [open]
         fail hold/func/FF: -0.004727 ns, l2p1_rsp_data[104] to ...ingress[1]...slot_one[104]; 15 endpoints  [open]
         fail hold/shift/FF: -0.007459 ns, the same end; 83 endpoints  [open]
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed

The ir check's VDD solve read 1.81% (12.7 mV at slice 0's node, 12.1 mV at
slice 4's, 7 to 8.6 mV at the other slices', 9.5 mV at the west trunk's
buffer). An earlier ``--only ir`` run on rt22 had read VSS 1.45% and VDD
under 1.4%, with no drop at the slices' nodes: it ran in a build without
the slice's sign-off report, and the slices' current was left out.

When this record was written (17:50 UTC), the VSS solve, DRC (321 of 990
windows), routing, LVS, levels, goals and the four timing audits were
still running. In the 44 DRC windows whose marker files were read at 17:10, the markers fell
in 19 rules: most in the AUX.2 rules that vias under wide straps break
(V5.M6, V7.M8, V6.M7, V2.M3, V4.M5), some thousands in M4 and M5 spacing
and width, LIG and gate rules, and a few in V1 enclosure and M2 and M3
area. No V6 or V7 spacing marker was seen. Which of these rules the
command judges as beyond a stock block's was not read.

The IR sum of both levels (``make ir-sum``) needs the top's report and was
not made. The crossings, electrical and output-setup items were not in the
pending list that the run read; they are listed now.
