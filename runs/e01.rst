e01: timing ECO on the routed slice
===================================

On the current RTL the routed slice missed setup at SS by 10.7 ps after
extraction, on three ends of ``u_packer``, all from
``u_packer.buffer_beat[2]``. On the worst of them (``sw_wr_data[30]``) the
capture clock arrives 40 ps before the launch clock, and two HB1 delay cells
from hold repair add 77 ps at the D pin. The router had also left three
markers on M2 at (70.84, 34.16), where net ``net909`` reaches a pin between
an OAI31xp67 and the abutting flop ``value[226]`` of
``u_fitter.g_tile[3].u_tile.g_word[1]``.

The new ECO stage starts from ``route.odb``, extracts the wires and repairs
setup at SS to 10 ps of slack with every other cell locked. Setup repair
changed 24 cells and inserted none:

.. code-block:: text

   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   [INFO RSZ-0051] Resized 24 instances: 11 up, 0 up match, 5 down, 8 VT

One of the two delay cells on ``sw_wr_data[30]`` went from RVT to LVT, and
the drivers on the shared fan-out of ``buffer_beat[2]`` were sized up. Hold
at FF stayed at its level, so no hold repair ran. The flop at the router's
markers was padded by a site on each side and moved 3.5 um, since no nearer
place was free. Of 109,156 nets, 71 lost their wires and were routed again.
The router ended with no violation after 5 seconds, and the whole stage took
21 seconds with 4 threads.

The flow's figures come from ``reports/final.rpt``, and sign-off's from its
slack check (``--only slack``):

=================================== ============ ============
figure                              before       after
=================================== ============ ============
setup WNS at SS, extracted          -10.7 ps     +8.3 ps
setup TNS at SS, extracted          -16.1 ps     0
setup ends missed                   3            0
hold WNS at FF, extracted           +9.1 ps      +9.1 ps
setup slack, sign-off               +4.3 ps      +21.2 ps
hold slack, sign-off                +8.7 ps      +8.7 ps
router violations                   3            0
cells (fillers, decaps, taps aside) 104,806      104,806
cell area                           16,309 um2   16,308 um2
SLVT share                          14.6%        14.6%
=================================== ============ ============

Sign-off's slack check passed before the ECO too. Its setup slack reads
15 ps better than the flow's extraction before the ECO and 13 ps better
after it, so the flow's figure is the stricter guide here.

Three runs of the stage from the same ``route.odb`` gave the same
``eco.def``. A copy of the routed build reran only the ECO, final and GDS
stages, in 44 seconds.

Sign-off's placement, electrical and routing checks also passed on the
ECO's layout:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 23 s
   PASS  electrical   13 of 13 items passed, 490 s
   PASS  routing      6 of 6 items passed, 606 s

The other sign-off checks (DRC, LVS, clocks and the logic checks among
them) were not run, and the views for the top were not written again. The
stage was run with 4 threads only.
