rt20: wide clock trunk, the new grid, port stages without gates
================================================================

Run rt20 is the first top built with the grid of the plan's Power
section, the per-group read select in the switch FIFOs, and two changes
that were dropped after it: a trunk rule of 0.16 um wires on M6 and M7, and
port-facing FIFOs and port buffers that load their registers through the
data path (``GATED = 0``). It was built in a separate checkout on the
routed slice r04's views. The flow took about 16 minutes to GDS at eight
threads.

Trunk
-----

rt19's trunk rule asked for 0.064 um wires, which is not one of the widths
that M6 and M7 allow, so the router drew every trunk wire at the default
width. rt20's rule of 0.16 um routed wide only where the trunk runs on M7
down the west column. Along the spine, M6 crosses an M7 strap pair every
10.8 um, and the rails' via stacks under each pair leave M6 pads 0.27 um
apart, which a 0.16 um wire with its spacing cannot pass. The wider wires
added capacitance, and the trunk's end came no earlier:

.. code-block:: text

   clock_trunk  step delays at SS (ps)          trunk end
   rt19         26.7 43.4 46.1 53.1 60.1 58.4   345.4 ps
   rt20         30.0 38.6 40.1 53.3 56.1 70.7   346.4 ps

Ports
-----

With ``GATED = 0`` each port's valid or ready drives the load enables of
its stage's 280 to 320 registers through a buffer tree. That tree cost more
than the gate's early clock saved:

================================================ ============ ===========
figure (flow's timer at SS unless named)          rt19         rt20
================================================ ============ ===========
setup WNS after the ECO stage                     -65.7 ps     -148.7 ps
setup TNS                                         -56.2 ns     -387.8 ns
hold WNS                                          -22.7 ps     -0.7 ps
worst class                                       spine FIFO   l2p0_rsp_valid into 285
                                                  read slot    ingress registers
flat functional setup at SS                       -59.4 ps     -38.8 ps
flat hold at SS and FF                            +14.6, +7.0  +12.8, +0.1
core clock insertion at SS, without the derate    691.6-789.9  684.1-839.8
spread at SS, without the derate                  98.3 ps      155.7 ps
================================================ ============ ===========

The per-group read select took the spine's FIFO-to-egress paths from the
list of failing classes (worst -9.7 ps, from -59.4). The port stages go
back to clock gates, now one for each 16 bits, each driving its registers
directly, and the trunk goes back to the default width (run rt22). Run
rt21 tried the trunk's buffers 70 um apart and was stopped after the tree
stage: on placement wires the slice pins came 140 ps later, since each
BUFx24 step costs about 25 ps before any wire.

rt20 was not routed through sign-off. A sign-off ``ir`` run alone on its
database was started and was lost with its build folder when the machine
was replaced, before it gave a result; the grid's drop is estimated in the
plan's Power section and judged on the next layout.
