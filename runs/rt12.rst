rt11 and rt12: buffered ROP ports, and hold margins for the shift mode
======================================================================

Sign-off of rt10 (run so04) failed ``parasitics`` and
``electrical:port_buffers`` on the 4,456 ROP nets, which the floorplan wired
straight from the die's edge onto the slices' pins and held from repair, and
``slack`` on hold at those pins (-26.7 ps at SS to -48.2 ps at FF) and on
output hold in the shift mode at the outputs of reference-domain registers
(-487.6 ps at SS).

From commit a4fdb85 the slices stand 5.76 um inside the north and south
edges. Each ROP pin lies on the edge straight out from its slice's pin, and
the band between holds the port buffers and hold cells:

.. code-block:: text

   floorplan: slice 192.618 x 192.510 um, die 890.688 x 546.558 um, spine 150.018 um
   floorplan: u_slice_0 at 45.120 348.288 R0
   floorplan: u_slice_4 at 45.120 5.760 MX
   floorplan: 4456 ROP pins placed straight out from their slices' pins
   [INFO RSZ-0027] Inserted 2710 BUFx4_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 3712 BUFx4_ASAP7_75t_L output buffers.

The layout stages time the functional mode only. They now read
``constraints/zc_top.layout.sdc``, the functional constraints with a 600 ps
hold margin against the reference clock at ``pll_ctrl_rsp_*``,
``pll_ctrl_ready`` and ``scan_out[0]``; sign-off, flat timing and the
project's checks read the functional constraints alone.

rt11 also gave the ROP inputs 15 ps of extra hold margin for the shift mode.
Hold repair then put 60 to 100 ps of delay cells on inputs such as
``rop_ev_valid``, which missed setup by 111.1 ps. rt12 drops that margin.
A balancing step for clock gates was tried in rt11 as well and taken out: on
the placement estimate and on rt10's extracted wires alike, the registers
behind every one of the 300 gates sit within 10 ps of the registers' mean, so
it added nothing.

=============================================== ============ ============ ============
figure (flow's timer unless named)               rt10         rt11         rt12
=============================================== ============ ============ ============
detailed route violations after the ECO stage   0            0            0
final setup WNS at SS                           -56.1 ps     -111.1 ps    -69.9 ps
final setup TNS                                 -3.11 ns     -40.84 ns    -36.59 ns
final hold WNS (with the layout margins)        -42.2 ps     -11.3 ps     -20.6 ps
ROP inputs, setup at SS                         (not read)   -111.1 ps    -45.9 ps
ROP inputs, hold at FF (no margins)             -40.8 ps     +3.7 ps      -20.2 ps
ROP outputs, setup at SS                        (not read)   -31.6 ps     -40.0 ps
flat timing, functional setup at SS             -21.4 ps     (not run)    +9.9 ps
flat timing, functional hold at SS / FF         +18.4/+3.0   (not run)    +18.5/+7.0
flat timing, shift hold at SS / FF              +18.4/+3.0   (not run)    +18.5/+7.0
=============================================== ============ ============ ============

The ROP rows come from a script that reports the worst paths through the
ROP ports on each routed top, run by hand (not committed); the flat rows
from ``make flat-top``.

On rt12 the same ROP pins miss both ways, for example ``rop_fill_ready``:
setup by 40.9 ps at SS and hold by 20.2 ps at FF. The ports' window is some
60 ps short, and delay cells cannot mend that. The slice's timing view asks
130 ps of setup and 79 to 82 ps of hold at ``rop_ev_valid`` against its
clock pin, and the port budgets count from the late arrival of a register
near the mean (758.6 ps at SS) against the early arrival at the slice's pin,
5% apart on each side, with no common-path credit for the shared trunk:

.. code-block:: text

   Startpoint: rop0_ev_valid (input port clocked by core_clk)
                  758.6  758.6   clock network delay (propagated)
                  285.0 1043.6 ^ input external delay
                  482.8 1191.8   clock network delay (propagated)
                 -130.2 1036.5   library setup time

With no wire at all that path would miss setup by about 7 ps. The window
needs a shorter path inside the slice behind its ROP inputs, or a shorter
clock insertion at the top, which would cut the 5% on either side; both
stand in the pending list. rt12 is the layout of sign-off run so06.

Project checks on rt12 (``make flat-top scan-top xreset-top targets-top
sources-top clock-outputs-top``): scan flush of 8 chains, four-state reset and
every layout target pass; the flat clock insertion (641.3 to 812.6 ps at SS)
and spread (171.3 ps SS, 126.9 ps FF) and the partner clock outputs
(``clk_out_east`` 7.0 ps out at SS and 6.3 ps at FF, ``clk_out_north`` and
``clk_out_south`` 4.1 and 4.3 ps at SS) stay open.

.. image:: rt12_top_route.png

rt13, an experiment on rt12 (not committed)
-------------------------------------------

With ``clock(partner_lead)`` at 20 ps in place of 8, the tree stage padded
slice columns 1 and 2 by 24 ps, and the partner clock outputs of the routed
top all fall within their window (``make clock-outputs-top`` in a separate
build):

.. code-block:: text

   clock outputs: slice clock pins at 523.1 ps on average (8 pins, spread 24.4 ps), 183.8 ps ahead of the registers
   clk_out_east         521.5     -1.6    185.4       6.0      51.8  ok
   clk_out_north        522.1     -1.0    184.8      36.2      30.2  ok
   (FF: clk_out_east +6.7 ps offset, 5.7 ps of setup in hand, all four ok)

Its flow figures: setup -77.3 ps, TNS -17.7 ns, hold -16.4 ps, 0 router
violations. Flat timing, the ROP windows and sign-off were not run on it,
since the sign-off run so06 of rt12 held the machine's memory, so the change
is left for the next layout.

rt14, an experiment on rt12 (not committed)
-------------------------------------------

Sign-off run so06 failed DRC on 179,411 V6 cuts closer than 45 nm, first at
(758.67, 283.23) in the spine: the core grid's via stacks from the M2 rails
to the M7 straps, which have no cut pitch (the slices' M6-to-M7 joins have
0.078 um). rt14 gives that stack ``-cut_pitch 0.078``. A probe of the
project's own, not part of any make target, clipped a 20 x 20 um window
around (758.7, 283.2) from each routed GDS with KLayout's Python module and
ran sign-off's DRC deck on it by hand:

.. code-block:: text

   rt12 V6.S.1-2-3: 592 markers in the window
   rt14 V6.S.1-2-3: 0 markers in the window

The window of rt14 shows three M4.S.3 and three M4.S.4 markers that rt12's
did not; whether sign-off judges those rules was not read. rt14's flow
figures: setup -77.5 ps, TNS -54.2 ns, hold -2.5 ps, 0 router violations.
Its flat timing was not run (an attempt from a separate checkout began to
rebuild the slice's stages in the main build folder, because the stages'
checksums name the build folder's path, and was stopped), so the change is
left for the next layout, with rt13's partner clock advance.
