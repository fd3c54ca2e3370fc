so12: the top's remaining sign-off checks on rt30
=================================================

Run so11 left the top of layout rt30 with no result in routing, LVS, DRC
and the four timing audits. Each was run again with ``signoff run
signoff/zc_top.toml --only ... --out build/signoff/zc_top_GROUP`` on the
same layouts (slice r07, top rt30, built from commit ae343e5; the flow
has not changed since), on a machine of 15 cores and 48 GB, one memory-heavy
group at a time. A memory sampler beside the runs read every 30 seconds.
The groups ran from the checkout at commits 1c24ff8 to 81d991f. Of what
the checks read, only the top bench (8894876, for the bench, coverage and
gate-level runs) and the order of the crossing entries (81d991f, for the
crossings run) changed in that span.

=============================== ===== ============ ======== ===================================
group                           cores time         largest  result
                                                   process
=============================== ===== ============ ======== ===================================
routing                         4     2,079 s      about    pass (0 opens, 0 shorts, 0 rule
                                                   19 GB    violations; 3.24e6 um of wire)
lvs                             4     1,095 s      about    pass (0 opens of 175,588 nets,
                                                   12 GB    0 shorts, 7,198 port labels)
drc                             11    4,099 s      about    pass (0 judged markers; 1,462,149
                                                   13 GB    in 18 rules of stock blocks)
bench, coverage, gatesim        2     830 s                 OPEN, only ``reset_together``
crossings                       4     131 s                 pass, after the entry order below
clocks, sdc, constrained,       4     16,075 s     about    sdc, constrained, exceptions pass;
exceptions                                         4 GB     clocks OPEN (shift port skew)
=============================== ===== ============ ======== ===================================

Each of routing, LVS and DRC failed only its stale pending row ("nothing
fails under the pending row ...: remove the row"), so the rows were removed.
The routing check's own process reached about 19 GB while it read the
layout's shapes, and each of its tile sessions up to 12 GB; the LVS check
about 12 GB. Run so11 put both checks in one group beside the timing
audits, where the command's process reached 38 GB and the kernel stopped
it. The DRC deck ran 258 rules on 990 of the die's 4,950 windows, at
about 0.45 GB a window.

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 2079 s
           fail pending/*: nothing fails under the pending row zc_top:routing: remove the row
   FAIL  lvs          7 of 8 items passed, 1095 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   FAIL  drc          3 of 4 items passed, 4099 s
           note: 1462149 markers lie in 18 rules that stock blocks break too, and are not judged

Crossings
---------

In so11 the entry for the path from chain 0's last flop to ``scan_out[0]``
matched nothing, because the interleave synchronizer's entry, which stood
ahead of it, had taken that flop's crossing (the first entry that matches
takes a crossing), and then failed it as a synchronizer source that reaches
a port. The scan-output entry now stands ahead of the clock-domain entries.
With that order the check passes, and the path is taken on the entry's
reason, unverified by the check. Its two pending rows were removed.

.. code-block:: text

   FAIL  crossings    11 of 13 items passed, 131 s
           fail pending/synchroniser/u_cfg.interleave*: nothing fails under the pending row ...: remove the row
           fail pending/other/u_cfg.*: nothing fails under the pending row ...: remove the row

Bench, coverage and gate-level simulation
-----------------------------------------

The top bench of this commit (which measures the reset fall of every ROP
and L2 output) passes 15 of 16 runs. ``reset_together`` fails as listed,
and coverage and the gate-level runs stop on it or fail it, as in so11.
The mutants check stops on the same run and was not started.

IR sum
------

``scripts/ir_sum.py`` on the slice's so11 report and the top's ir group of
so11 reads VDD 0.426% + 1.796% = 2.222% (fails the 2% of both levels),
VSS 0.455% + 1.361% = 1.815%, VDDPLL 1.216% and VSSPLL 0.884%.

Timing audits
-------------

The four audits ran as one group at ``-j 4`` from 08:59 to 13:27 UTC, two
single-threaded sessions for the shift and functional modes at SS doing
most of the work, port by port (7,188 ports in each of two passes),
beside the other groups. The functional session needed 4.2
hours of its 5-hour time-out (patience 5).

.. code-block:: text

   FAIL  exceptions   3 of 4 items passed, 16070 s
           fail pending/*: nothing fails under the pending row zc_top:exceptions: remove the row
   OPEN  clocks       11 of 13 items passed, 16070 s
           fail port_skew/shift/SS/scan_clk: 0.66085 ns (at most 0.5), u_cfg.pll_ctrl_rsp_data[11]$_DFF_P_/CLK at 0.1232, mean 0.7841; 40 of 3966 port registers over
           fail port_skew/shift/TT/scan_clk: 0.53893 ns (at most 0.5), ... 40 of 3966 port registers over
   FAIL  constrained  19 of 20 items passed, 16072 s
   FAIL  sdc          21 of 22 items passed, 16075 s
   figures: timed_endpoints=1.5832e+05 exceptions=23 excepted_endpoints=1428 max_delays_ns=16.709 multicycles=10

sdc, constrained and exceptions fail only their stale pending rows, which
were removed. The exceptions check names the multicycle and same-clock
false paths that need the project's own proof or assertion: the
interleave copy and the switch reset (functional constraints, lines 145,
146, 154 and 155), which the top bench asserts, and the shift mode's hold
false path into the interleave synchronizer (line 113), which the scan
flush's trace of every SE pin backs.

The clocks check finds a miss that no earlier run reached: in the shift
mode the port registers on ``scan_clk`` spread 0.661 ns at SS and 0.539 ns
at TT against 0.5 ns (0.474 ns at FF passes). The 40 registers over are as
many as the reference domain's port registers in the functional mode, the
earliest ``u_cfg.pll_ctrl_rsp_data[11]`` at 0.123 ns against a mean of
0.784 ns. In the shift mode the reference-domain registers take
``scan_clk`` through the reference clock mux beside the scan clock pin,
while the core registers sit at the end of the core tree. The item is now
on the pending list with its figures; balancing the two branches needs a
new layout.

Project checks on rt30
----------------------

``make budgets-routed-top`` read the slice's port budgets off the routed
top again (SS: ROP inputs 526.6 ps with hold down to -42.9 ps, ROP
outputs 421.7 ps, switch inputs 302.3 ps with hold down to -39.0 ps,
switch outputs 337.9 ps, ``rst_n`` 155.8 ps). It fails, as on rt25, since
the ROP groups and every input group's earliest arrival are tighter than
the plan's budgets, which stay (``zc_slice_budgets_routed``).

``make handoff-check`` read every hand-off view back. The slice's LEF and
GDS, the timing views of both levels and the top's models pass (38 arcs
at each corner within 1.16 ps of the routed top's own timing, against
2 ps). The top's LEF and GDS fail as on rt25, with VSS shapes 27 nm below
the outline (``zc_top_handoff_layout``).

``scripts/ir_sum.py`` on the two ir reports is given above. ``make
clock-outputs-top`` ran again after its column was renamed and passes
(spread 12.4 ps between the outputs at FF).

Local CI run ci02
-----------------

``.ci/run`` with an empty ``HOME`` on commit dae301b, in a new worktree
whose build folder started empty, took 65 minutes (12:24 to 13:29 UTC,
beside the audits) and ended with no failed step: slice-function,
slice-mutants and netlist pass, and top-function, top-mutants, slice-flow
and top-flow are open only on listed items. The rebuilt layouts met every
bound of the pending list to 0.1 ps (the slice clock's 231.2 ps, the
flat spread's 163.9 ps), so the rebuild of both levels was exact again.
The later commits of this record change text, pending rows, a comment of
the tree stage and a column name of the clock-output check.

Not run
-------

The mutants check (it stops at once on ``reset_together``, as the local CI
run of commit dae301b showed again) and a whole run of the top; the top
therefore has no verdict from a single run.
