so07: the top's whole sign-off run on rt12
============================================

``signoff run signoff/zc_top.toml -j 11 --record`` on the routed top of run
rt12 (commit a4fdb85, feed points of 735931f), with the configuration and
pending list of commit c763f97, started at 01:39 UTC as the first step of
the working session. The slice's whole run so05 (SIGNOFF PASS) stands for
the slice, whose layout r04 the top reads.

Beside it ran, at the lowest CPU priority and with a higher out-of-memory
score than the run's own tools, the layout experiments rt15 to rt19 (see
runs/rt19.rst) and the project's checks on them. At 01:56 UTC, before the
experiments' scores were raised, memory ran out while rt15 routed beside
the run's equivalence work, and the kernel ended one of the run's yosys
processes: ``mutants`` then notes that its survivors were not tried for
equivalence (``yosys exited with -9``). Two later shortages ended
experiment processes only.

The run ended at 07:42 UTC after 6.05 hours with:

.. code-block:: text

   SIGNOFF FAIL zc_top (not signed off): 21 passed; failed: clocks, sdc, constrained, exceptions; open: ir, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its two timing audits (func and shift at SS, one core each, port by port)
ran into the time-out of 180 minutes that ``patience = 3`` gives, with
about 6,000 ports written to their tables (some 33 a minute; the top has
7,196 pins), so ``sdc``, ``exceptions``, ``constrained`` and ``clocks``
end in ERROR. Those checks have no result, which counts as a failure; they
are not known design misses. The configuration now has ``patience = 5``
(300 minutes), which at that rate leaves about 80 minutes in hand if the
audits visit every pin. Every other item that fails stands in the pending
list that the run read, and ``routing``, ``levels`` and ``goals``, which
so06 never reached, pass.

After the run, the pending rows for the unbuffered port, the partner clock
output window and the V6 spacing were taken out, since the current commit's
layout (rt19) settles them by the project's checks and probe; a sign-off
run on rt19 has to show it.

What each check found:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 104 s
   PASS  design       14 of 14 items passed, 156 s
   PASS  structure    6 of 6 items passed, 180 s
   PASS  bench        11 of 11 items passed, 208 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 419 s
   PASS  equiv        6 of 6 items passed, 591 s
   PASS  rtl          6 of 6 items passed, 727 s
   PASS  placement    4 of 4 items passed, 740 s
   PASS  gatesim      14 of 14 items passed, 1444 s
   PASS  mutants      2 of 2 items passed, 2124 s
   PASS  crossings    11 of 11 items passed, 2810 s
   PASS  grid         11 of 11 items passed, 3877 s
   PASS  power        4 of 4 items passed, 3883 s
   PASS  parasitics   3 of 3 items passed, 4114 s
   OPEN  electrical   12 of 13 items passed, 4128 s
   OPEN  slack        23 of 36 items passed, 4145 s
   PASS  corners      11 of 11 items passed, 4152 s
   PASS  macros       11 of 11 items passed, 4252 s
   OPEN  drc          3 of 4 items passed, 12825 s
   ERROR sdc          0 of 1 items passed, 15832 s
   ERROR exceptions   0 of 1 items passed, 15832 s
   ERROR constrained  0 of 1 items passed, 15832 s
   ERROR clocks       0 of 1 items passed, 15832 s
   PASS  lvs          7 of 7 items passed, 17350 s
   OPEN  ir           2 of 4 items passed, 17654 s
   PASS  routing      6 of 6 items passed, 21258 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared

Against so06 on the same layout:

- ``crossings`` passes with the chain-0 entry narrowed to ``u_cfg.*``.
- ``parasitics`` and ``slack`` have no stale pending row left.
- ``drc``: the same 179,411 V6.S.1-2-3 markers in the same 990 windows,
  now listed; the deck also found 1,396,313 markers in 18 rules that stock
  blocks break too, which it does not judge (among them the M4 tip-to-tip
  rules that the project's probe finds, runs/rt19.rst).
- ``slack`` and ``electrical`` fail only where the pending list says.

IR drop
-------

VDD: 3.99% (27.9 mV) against 1.4%, worst at ``u_slice_2``'s middle
(546.5, 443.1 um), with 728 mW in the net; VSS: 3.90% (27.3 mV), worst at
``u_slice_6``'s middle (546.5, 103.8 um).

The run's current file shows where the VDD drop comes from. The solver
applies each slice's 88.09 mW at the slice's middle: every one of a
slice's M6 supply straps takes its share at the node at the slice's
middle x (for ``u_slice_2`` at x = 546.549 um, 2.4 mA or less a strap),
and from there it runs along the M6 strap to the nearest M7 straps, up
through M8 and along the M9 straps nearest that line to the bump rows. The
largest currents of the net, 8.2 to 8.4 mA, flow in the M9 strap at
x = 747.6 um beside the middle of ``u_slice_3`` and ``u_slice_7``. Minimum
voltage by 100 x 60 um tile (mV of drop, north edge on top):

.. code-block:: text

     8.4  16.6   9.1  17.2   7.8  18.3   7.5  17.0   6.0
     5.0   -     2.9   -     3.1   -     2.9   -     1.4
     1.3  24.1   1.7  27.4   1.7  27.9   1.6  22.2   0.7
    11.8   -     1.3   -     2.4   -     1.3   -     0.6
     9.6   6.8   5.2   6.6   3.2   6.6   6.7   6.8   2.2
     3.3   6.8   4.6   8.2   5.0   8.0   7.0   8.4   2.8
     2.4   7.9   2.5   6.9   2.9   7.3   5.3   7.9   1.9
     0.5   -     1.3   -     2.3   -     1.2   -     0.5
     0.6  23.2   1.3  26.6   1.4  27.1   1.3  21.3   0.6
     6.1  13.7   6.8  14.2   5.6  14.6   5.6  14.1   4.1

The columns at x = 100 to 200, 300 to 400, 500 to 600 and 700 to 800 um
hold the slices' middles (rows 3 and 9 from the top) and the ROP bands
above and below them. With the flow's own solver and the kit's sheet and
cut resistances, the same routed database and feed points read 1.06%
(run by hand, not a project check; the slice's middle node there reads
6.1 mV). A grid that lowers the drop under sign-off's model has to carry a
slice's whole current from one line: wider or closer M8 and M9 straps near
the slices' middles, or feed points there; neither was tried on sign-off's
solver this session (an attempt to rebuild the M8 and M9 mesh on its
database stopped in the grid generator).
