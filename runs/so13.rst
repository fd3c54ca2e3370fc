so13: sign-off of slice r09 and top rt33
========================================

The layouts of the slice's bounded input hold (``runs/rt33.rst``), built
from commit 6347025 on a machine of 15 cores and 48 GB, were judged with
``signoff run`` (version 1.6d). The slice had a whole run. The top's
checks ran in groups with ``--only`` and their own ``--out``, the
memory-heavy groups one or two at a time beside a memory sampler, since a
whole top run needs more memory than the machine has beside anything else
and runs for more than six hours.

Slice
-----

Two earlier whole runs of this session were stopped after their timing
checks (so13a and so13b in the runs table), because the slice's hold at
its inputs failed: on r08 at five
inputs by up to 4.7 ps at FF, and on r09 with the ROP and switch inputs
held from 30 ps ahead in sign-off at one input by 0.9 ps at FF (the cause
and the mend are in ``runs/rt33.rst``). The run of 6347025 (``-j 4
--record``, 17:48 to 18:25 UTC) wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS zc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +21.0 ps at SS and hold +7.8 ps at FF; IR drop 0.503% (3.52 mV);
mutants 28 of 30 (control 100%); lines and branches 100%; the registers'
mean clock arrival 222.3 ps at SS (239.9 ps on r07 in so11, 228.0 ps on
r04), within 15.7 ps at the port registers.

Top
---

=============================== ===== ============ =====================================================
group                           cores time         result
=============================== ===== ============ =====================================================
lock, design, size, structure,  4     1,640 s      12 pass; electrical OPEN (two L2 inputs without a
placement, macros, grid, power,                    port buffer, listed); slack FAIL (below)
equiv, rtl, corners,
parasitics, slack, electrical
bench, coverage, gatesim        2     856 s        OPEN, only ``reset_together``
crossings                       2     113 s        pass
levels, goals                   2     28 s         levels pass; goals had no figures without the
                                                   bench and placement checks in the same run
bench, placement, goals         2     114 s        placement and goals pass; bench OPEN as above
ir                              2     2,139 s      OPEN: VDD 1.7864% (12.5 mV at u_slice_0), listed;
                                                   VSS 1.3531%, VDDPLL 1.2161%, VSSPLL 0.88443% pass
lvs                             3     1,139 s      pass
routing                         3     2,382 s      pass (3.28e6 um of wire)
drc                             10    5,075 s      pass (0 judged markers; 1,484,591 in 18 rules
                                                   that stock blocks break too, on 990 of 4,950 windows)
mutants                         2     733 s        OPEN: stops at once on the listed ``reset_together``
                                                   run
=============================== ===== ============ =====================================================

The groups ran from 17:53 to 20:57 UTC. The first ir group started
beside the slice's whole run, which had emptied the slice's report folder,
so the check took the slices' nodes without their current and read VDD
1.3551%; it was run again once the slice's report stood (the row above).
The first DRC group stopped at 19:11 when the disk filled (the trial builds
of the relayout were then removed) and was run again from 19:32.

Slack
~~~~~

.. code-block:: text

   fail output_setup/shift/SS: -0.58267 ns, ref_rst_n to pll_ctrl_ready; 1 of 3712 endpoints
   fail pending/output_setup/func/SS: nothing fails under the pending row zc_top:slack:output_setup/func/SS: remove the row
   fail setup/func/SS: -0.040852 ns, rop6_ev_valid to u_slice_6/rop_ev_valid; 2257 of 75455 endpoints miss, by 22.05 ns in all
   fail hold/func/SS: -0.027733 ns, l2p5_rsp_tag[6] to ...ingress[5]...slot_one[135]; 4 of 75435 endpoints
   fail hold/func/TT: -0.024276 ns, the same input; 4 of 75435 endpoints
   fail hold/func/FF: -0.025279 ns, the same input; 70 of 75435 endpoints, by 0.2317 ns in all
   fail hold/shift/SS: -0.03779 ns, the same input; 7 of 75168 endpoints
   fail hold/shift/TT: -0.028974 ns, the same input; 7 of 75168 endpoints
   fail hold/shift/FF: -0.02842 ns, the same input; 104 of 75168 endpoints, by 0.3031 ns in all

Against so11 on rt30 the functional setup at the ports is 99 ps better at
its worst (-140.1 ps) and 60 ns better in total (81.9 ns), and 44 ps better
than the release's so10 on rt25 (-84.8 ps). Hold is worse: -25.3 ps at FF
against -1.5 ps (so11) and -4.7 ps (so10), and -28.4 ps in the shift mode
against -3.9 and -7.5 ps. The worst hold ends are the six ingress[5]
registers behind ``l2p5_rsp_tag[6]``, which the ECO stage's hold repair
left because the input's two buffers also feed registers that miss setup;
the others lie at the ROP and L2 inputs, where the shift mode's hold and
the functional setup share one path. ``scan_out[0]`` now meets its
functional output setup, and its pending row was removed;
``pll_ctrl_ready`` misses its shift-mode output setup by 582.7 ps, since
its 600 ps hold margin is padded in the ECO stage at both corners. Each
miss stands in the pending list.

Other groups
~~~~~~~~~~~~

The IR sum of both levels (``scripts/ir_sum.py`` on the slice's report and
the top's ir group) reads VDD 0.431% + 1.786% = 2.217% (fails the 2%,
listed), VSS 0.503% + 1.353% = 1.856%, VDDPLL 1.216% and VSSPLL 0.884%.

The project's checks on the same layouts, run from the same commit, are in
``runs/rt33.rst`` and the README's table: ``make eq-slice eq-routed-slice
eq-routed-top`` (equivalent), ``make early-slice early-top`` (pass),
``make timing-top`` (placement timing -394.6 ps at SS, within its row),
``make clock-outputs-top``, ``make targets-slice targets-top sources-top``,
``make check-slice timing-slice``, the scan and reset targets (pass), and
``make budgets-routed-top`` (fails as listed).

Not run on rt33
---------------

The four timing audits (clocks, sdc, constrained, exceptions), which took
4.5 hours in one group on rt30 (so12), were not run: they would not have
ended in this session. On rt30 sdc, constrained and exceptions passed, and
clocks missed the listed shift-mode port skew. The top's constraints have
not changed since.
