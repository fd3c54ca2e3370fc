r03: slice routed with chains stitched by leaf, and its sign-off
================================================================

The slice of run c03 was routed with the same settings as run r02. The
whole chain from the placed database took 3 minutes 18 seconds with 6
threads, and the detailed router was clean after eight passes (16,011,
5,460, 2,658, 1,418, 740, 103, 2, then 0 violations), with 1,044,727 um of
wire and 1,263,011 vias. Global routing left no overflow (536 gcell edges
over the adjusted capacity, all with free tracks).

Sign-off ran on ``final.def`` and ``final.gds`` with every layout, timing
and logic check and the DRC deck, 19 checks in 27 minutes with 4 jobs. All
that ran passed:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 1354 s
   PASS  drc          3 of 3 items passed, 1630 s
           note: the deck ran on 80 of the die's 400 windows; --seed draws others
           note: 58521 markers lie in 11 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL zc_slice (not signed off): 18 passed; not applicable: antenna; not run: lock, design,
   bench, coverage, mutants, gatesim, rtl, frozen, power, ir, rebuilt, levels, goals, faults, record

=================================== ============ ============
figure                              r02          r03
=================================== ============ ============
setup slack, func SS                +11.3 ps     +5.6 ps
hold slack, func FF                 +3.8 ps      +3.1 ps
clock latency (mean, SS)                         233.8 ps
clock skew                                       46.9 ps
port skew                                        18.6 ps
clock slew (TT)                     88.2 ps      45.1 ps
checks failed                       clocks       none
placed cells (taps aside)           120,157      104,464
utilization                         70.1%        67.4%
=================================== ============ ============

The sign-off latency counts from the clock source and includes the driving
cell that the constraints put on the clock port. Counted from the input of
the tree's root, ``make clock-slice`` gives 183.5 to 231.9 ps with a mean
of 204.3 ps, against the 200 ps budget of the plan.

The function checks and ``rtl`` were left out, because the slice's RTL was
being changed in the working tree and the netlist was synthesized from the
committed RTL. ``power`` and ``ir`` ran on their own (11 minutes). The
workload gave 87.6 mW, and the static drop is just over the slice's share of
0.6%:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 647 s
           fail drop/VDD: 0.633 % (at most 0.6), 4.43 mV at input14578 (37.665, 189.81)
           fail drop/VSS: 0.623 % (at most 0.6), 4.36 mV at clkbuf_leaf_62_clk (42.066, 177.66)

Both points lie in the northwest corner, above the first eviction staging
SRAM and beside the ``rop_ev_*`` input buffers. The grid there was not
changed, since a denser M5 or M6 grid changes the floorplan and every stage
after it.

A margin of 15 ps at global routing in place of 5 (run r04) ended at
-9.0 ps of setup after extraction, so the estimate on global routes is not a
closer guide than about 10 ps here.
