so01 and so02: sign-off runs of the routed levels
=================================================

so01 is the whole sign-off run of the routed slice of run r04 (commit
a0062cf, ``signoff run signoff/zc_slice.toml -j 3``, about 2 h 10 min). Every
check passed but ``record``, which failed because ``runs/signoff.csv`` held
no row for the slice yet:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for zc_slice: run once with --record, and commit it
   SIGNOFF FAIL zc_slice (not signed off): 28 passed; failed: record

Its main figures: setup +19.6 ps at SS, hold +7.9 ps at FF, 67.8%
utilization, IR drop 0.409% on VDD, 0 DRC violations, clock skew 46.7 ps,
mutants 90% and 100% in control logic. A second run with ``--record`` and
``--only size,placement,slack,clocks,coverage`` wrote the slice's seven
figures into ``runs/signoff.csv`` (the file is written by the sign-off
command). A whole run that compares against them has not been made.

so02 is the whole sign-off run of the routed top of run rt07 (commit
060dfa0 with the tree changes of 03d8451, ``-j 2``). It was killed by the
kernel's out-of-memory handler after 97 minutes, while the CI run of the
same machine was placing and routing both levels, and left no verdict. The
checks it had finished:

========== ======== =========================================================
check      verdict  items
========== ======== =========================================================
lock       pass
size       pass
design     pass
structure  pass
coverage   pass
placement  pass
bench      pass     11 of 11
grid       pass     11 of 11
equiv      fail     the 8 slices' ``scan_in[0]`` differ from the synthesized
                    netlist, since the top's scan stitch drives them
rtl        fail     the same 8 pins against the RTL
crossings  fail     the shift-mode entries for ``ref_rst_n`` and
                    ``u_pll/lock`` matched nothing (removed in 971010b)
========== ======== =========================================================

A rerun of ``crossings`` alone on the same layout after 971010b passed
(11 crossings, ``SIGNOFF PARTIAL``).

Power, IR drop, DRC, LVS, slack, clocks, gate-level simulation, mutants and
the remaining checks of the top did not run to an end, so the top's IR drop,
its sign-off slack and the IR sum of both levels have no figure. The flow's
own timer gives the top -97.4 ps of setup after its final stage (rt07).
