so03: the first run of make signoff
===================================

``make signoff`` was started at commit f0abd31. The slice's layout was up to
date (r04, unchanged since a0062cf apart from its picture). The top's layout
step ran after aba2a40 had landed and found the routed top of run rt10
already built from those inputs, so the run's top is rt10.

The slice's whole sign-off run took 74 minutes on six cores. Every check
passed except ``record``:

.. code-block:: text

   FAIL  record       8 of 9 items passed, 0 s
           fail listed: 12 figures are not in runs/signoff.csv (--record writes them): bench_decode_cycles, ...
   SIGNOFF FAIL zc_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The earlier recording (run so01) had used ``--only``, which records only the
figures of the checks that it ran. The figures themselves equal so01's:
setup +19.6 ps, hold +7.9 ps, 84,771 cells at synthesis, 37,081 um2 of die.

The top's sign-off started in the background beside the project's checks on
six cores, as the script then had it. After 18 minutes, with two equivalence
proofs of about 12 GB each, the sign-off process itself (13.8 GB) and a slice
sign-off run started by hand beside it, the machine ran out of memory and the
kernel ended the top's run. The script was then stopped, and it now runs the
top's sign-off alone and last, on two cores (run so04).

The project's checks of this run, on rt10 and the r04 slice:

================= ======= =====================================================
step              result  figures
================= ======= =====================================================
flat-timing       fail    functional setup -21.4 ps at SS (listed since as
                          zc_flat_func_SS_setup); hold +18.4 ps SS, +3.0 ps
                          FF; shift hold +18.4 ps SS, +3.0 ps FF; core clock
                          sinks 623.7 to 796.1 ps at SS, spread 172.4 ps SS
                          and 125.4 ps FF (listed)
scan-slice        pass    4 chains of 6,183 flops
scan-top          pass    8 chains of 29,068 and 29,069 flops, slices first,
                          every SE from scan_en
scan-bad          pass    the swapped, cut and SE-tied copies each fail
reset-slice       pass
reset-top         pass
floorplan-slice   pass
targets-slice     pass
targets-top       pass    SLVT 16.4%, channels 9.942 um, no cell within 5 um
                          of the PLL, no wire below M7 over it
clock-slice       open    mean 203.1 ps from the clock pin against 200 ps,
                          spread 47.5 ps (run by hand after the stop)
clock-outputs     open    clk_out_north and clk_out_south 0.6 and 0.4 ps
                          outside their window at SS (run by hand)
ir-sum            not run
================= ======= =====================================================

``targets-top`` was running when the script was stopped; it finished on its
own and passed. ``clock-slice`` and ``clock-outputs`` were then run by hand
with the same make targets.
