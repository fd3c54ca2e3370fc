so09: the slice's whole sign-off run on this machine
====================================================

``signoff run signoff/zc_slice.toml -j 6`` on the routed slice rebuilt on
this machine from commit 9cd1c64's flow (layout r04: the same inputs give
the same databases), started at 12:49 UTC beside the top's layout runs
rt22 and rt23, and ended after about 45 minutes with:

.. code-block:: text

   SIGNOFF FAIL zc_slice (not signed off): 28 passed; failed: design; not applicable: frozen, antenna, rebuilt, levels, faults

The one failure is the design check's rule that a bench has at most twelve
runs: ``bench/runs: 13 runs (at most 12)``. The slice bench had grown to
thirteen with the runs ``sweep_reuse`` and ``model`` after so05. Commit
82b72fe joins ``r1`` and ``r2`` into one run (``+test=r1+r2 +seed=4``); the
release's run judges it. Every other check passed, with the figures of
so05: setup +19.6 ps, hold +7.9 ps, 84,771 cells at synthesis, 88.06 mW.
