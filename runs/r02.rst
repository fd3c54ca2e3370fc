r02: slice routed to GDS
========================

The slice of run c02 was routed globally on M2 to M6 with a quarter of each
layer held back, repaired on the routed wires (run r01), filled with decaps
and fillers, routed in detail, extracted and merged into a GDS. Each stage
ran with 6 threads, and the whole chain from the placed database took under
three minutes:

============================= ========
stage                         time
============================= ========
clock tree and repair         90 s
global route and repair       23 s
detailed route                22 s
final and extraction          9 s
GDS merge                     15 s
============================= ========

Global routing left no overflow. It reported 591 gcell edges over the
adjusted capacity, all with free tracks, and repair on the routed wires
took the estimate's setup miss back to a margin:

.. code-block:: text

   [INFO GRT-9010] 591 gcell edges exceed the adjusted capacity by 595 tracks; all have free tracks.
   worst slack max -58.0      (global routes, before repair)
   worst slack max 5.26       (after repair)
   worst slack min 10.02

The detailed router was clean after five passes (14,199, 4,341, 1,834,
726, 348, then 0 violations), with 1,007,616 um of wire and 1,288,921 vias.
No signal wire is on M6, which holds the straps that are the slice's supply
pins.

=================================== ============ ============ ============
figure                              c02          r01          r02
=================================== ============ ============ ============
wires                               estimated    global       extracted
setup WNS at SS                     +1.1 ps      +5.3 ps      +7.2 ps
hold WNS (SS and FF)                +9.6 ps      +10.0 ps     +2.6 ps (FF)
hold cells added                    16,222       4,344        none
cells (fillers aside)               118,902      123,378      123,378
utilization                         69.2%        70.1%        70.1%
=================================== ============ ============ ============

The worst hold path after extraction runs from ``rop_ev_data[15]`` to its
input register at FF (+2.6 ps), and the worst one between registers has
+5.4 ps. The clock insertion on the extracted wires is 213.6 to 272.0 ps
from the pin to the registers, with a mean of 234.1 ps (``make
clock-slice``), against the 200 ps budget.

Sign-off ran on this layout with every layout, timing and logic check but
the DRC deck (18 checks, 25 minutes with 4 jobs). All passed but the clock
check, which found the clock slew over its limit on the registers of one
leaf:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 1483 s
           fail slew/func/TT: 88.168 ps (at most 60), u_fitter.u_anchor.plus_y[23]$_DFF_P_/CLK; 20 of 24731 pins over
   figures: ... setup_slack_ns=0.011307 hold_slack_ns=0.003761 ...

That leaf is the one that the stage had given the clock pin of
``u_size_table.g_bank[0].u_bank.u_ram``, 27.7 um from its driver. Run c03
gives such a leaf a BUFx12f.
