so14: sign-off of slice r09 and top rt34
========================================

The layouts of the run record of rt34, built from commit 7ad1628 on a
machine of 15 cores and 48 GB, were judged with ``signoff run`` (version
1.6d). The slice had a whole run. The top's checks ran in groups with
``--only`` and their own ``--out``, since a whole top run needs more memory
than the machine has beside anything else and runs for more than six
hours.

Slice
-----

The slice's whole run (``-j 4 --record``) was killed twice by the kernel
for memory, at 00:29 and at 01:56 UTC, each time with its own process at
13 to 16 GB beside the top's groups (so14a and so14b in the runs table).
The third run, 01:58 to 03:08 UTC, beside the top's timing audits alone:

.. code-block:: text

   SIGNOFF PASS zc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +21.0 ps at SS and hold +7.8 ps at FF, 84,306 cells, 1.0335e6 um of
wire, 86.952 mW: the same figures as so13 on r09, so the record left
``runs/signoff.csv`` unchanged.

Top
---

=============================== ===== ============ =====================================================
group                           cores time         result
=============================== ===== ============ =====================================================
lock, design, size, structure,  4     3,323 s      12 pass; electrical OPEN (two L2 inputs without a
placement, macros, grid, power,                    port buffer, listed); slack FAIL on a stale pending
equiv, rtl, corners,                               row (below)
parasitics, slack, electrical
crossings                       2     188 s        pass
bench, coverage, gatesim,       2     1,365 s      placement, levels and goals pass; bench, coverage
placement, levels, goals                           and gatesim OPEN, only ``reset_together``
ir                              2     4,018 s      OPEN: VDD 1.7864% (12.5 mV at u_slice_0), listed;
                                                   VSS, VDDPLL and VSSPLL pass
mutants                         2     616 s        OPEN: stops at once on the listed ``reset_together``
                                                   run
lvs                             3     2,013 s      pass
clocks, sdc, constrained,       4     stopped      not finished: 1,419 and 2,074 of 7,198 ports in the
                                                   functional and shift audits after 4.7 hours,
                                                   stopped for the end of the session
exceptions
drc                             9     stopped      not finished: 434 of 990 windows after 88 minutes,
                                                   stopped for the end of the session
routing                         12    stopped      not finished: its own process killed for memory on
                                                   two runs (04:22, 04:42), the third stopped after
                                                   41 minutes for the end of the session
=============================== ===== ============ =====================================================

The groups ran, with their wall-clock times above, from 00:15 to 05:35 UTC, beside the project's checks until
00:50. The kernel killed for memory, besides the two slice runs, a first
routing group (04:22, its own process at 13.0 GB) and a second
(04:42, 12.7 GB, beside LVS and the audits). A first ir group and a first
bench group, started before the slice's report stood, were stopped, as
were a first mutants group (10.7 GB of synthesis beside the slice's run)
and a run of the slack check alone with the restated pending list. The runs table lists the
killed and stopped runs as so14a to so14e.

Slack
~~~~~

The main group read the pending list as it stood before its rows were
restated for rt34, so its slack check failed on the row of the shift
mode's output setup at ``pll_ctrl_ready``, which rt34 meets:

.. code-block:: text

   fail pending/output_setup/shift/SS: nothing fails under the pending row zc_top:slack:output_setup/shift/SS: remove the row
   fail setup/func/SS: -0.054018 ns, l2p4_rsp_data[6] to ...ingress[4]...slot_one[6]; 1654 of 75455 endpoints miss, by 29.42 ns in all
   fail hold/func/FF: -0.006435 ns, l2p1_rsp_data[28] to ...ingress[1]...slot_one[28]; 14 of 75435 endpoints miss, by 0.02043 ns in all
   fail hold/shift/FF: -0.007548 ns, the same input; 25 of 75168 endpoints miss, by 0.04058 ns in all

Hold at SS and TT is met in both modes, and the shift mode's output setup
at ``pll_ctrl_ready`` is met (-582.7 ps on rt33).

Against so13 on rt33 the functional hold at FF is 18.9 ps better at its
worst (-25.3 ps) and the shift mode's 20.9 ps (-28.4 ps); against the
release's so10 on rt25 the functional hold at FF is 1.7 ps worse (-4.7 ps)
and the shift mode's the same (-7.5 ps). The functional setup at the
ports is 13.1 ps worse than rt33's (-40.9 ps) and 30.8 ps better than the
release's (-84.8 ps); the ECO stage's delay cells for the inputs' hold
took that setup.

Other groups and checks
~~~~~~~~~~~~~~~~~~~~~~~

The IR sum of both levels (``scripts/ir_sum.py`` on the slice's report and
the top's ir group) reads VDD 0.431% + 1.786% = 2.217% (fails the 2%,
listed), VSS 0.503% + 1.353% = 1.856%, VDDPLL 1.216% and VSSPLL 0.884%,
as in so13.

The project's checks on rt34, run from the same commit: ``make flat-top``
(functional setup +4.6 ps at SS; insertion 828.8 ps and spread 138.2 ps at
SS, the insertion past its earlier row and restated), the routed-top
check's script (run record of rt34), ``make handoff handoff-check`` (the
timing views and models pass, 38 arcs at each corner within 1.18 ps; the
top's LEF and GDS fail as listed), ``make clock-outputs-top``, ``make
targets-slice targets-top sources-top``, ``make clock-slice check-slice``,
the scan and reset targets (pass), ``make budgets-routed-top`` (fails as
listed) and the placement check of ``make timing-top`` (-394.8 ps, 0.2 ps
below its row, restated). The project's equivalence proofs and early
sign-off were not run on rt34 outside CI.

Not finished on rt34
--------------------

The top's DRC, its routing check and its four timing audits have no
result on rt34; rt33's DRC and routing passed in so13, on the same
floorplan and grid, with a layout that the ECO stage of rt34 changed by
some 26,000 cells and 48,000 re-routed nets. The slack check's verdict on
the restated pending list was not read again; its figures are those
above.
