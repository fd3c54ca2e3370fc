Tekapo-ZC plan
==============

Tekapo-ZC is the depth-tile compression subsystem of a GPU memory path. It
takes 8x8 tiles of 24-bit unorm depth evicted from the ROP depth caches,
fits up to four planes to each tile and writes it to L2 as one to three
32-byte sectors, or raw as six. It rebuilds tiles from L2 for fills and
depth-texture reads. The design is built in ASAP7 at 1.41 GHz (709 ps) as one
hardened slice, ``zc_slice``, placed eight times, and a top, ``zc_top``, that
holds the sector switch, the configuration registers, PLL control and the
clocking team's PLL. The Tekapo-ZC interface gives the ports, registers and
formats. This page gives the structure, the cycle tables, the budgets, the
floorplan and the clock and power plans.

Levels
------

========== ================ ================================ ===================
level      module           instances                        cell estimate
========== ================ ================================ ===================
slice      ``zc_slice``     ``u_slice_0`` to ``u_slice_7``   35,000 at 32 lanes
top        ``zc_top``       one                              38,000 of its own
========== ================ ================================ ===================

The sizing parameter is ``LANES``, the number of evaluation lanes in each
slice (accepted 8 to 64). Each plane tried takes 64/``LANES`` issue cycles.

``LANES`` is 32. The first synthesis of the slice gave 84,764 cells at 32
lanes and 81,580 at 16 (runs s01 and s02), and 85,419 at 32 once clock gates
were inferred (run s04). The lanes are about 600 cells each, so no value in
the accepted range comes within 40,000 cells of the 35,000 estimate. The
cells are in storage that the function needs: the four tile registers (6,144
flops), the sector buffer (4,096), the packer's stream buffer and the
fitter's per-sample state, which give about 24,700 flops against the 9,400
that the estimate assumed. Going to 16 lanes would save about 4% of the cells
and make a two-plane tile take 8 cycles instead of 6, which misses the
encode goal, so the parameter stays at 32. The fitter's cycle table at every
``LANES`` value is given in Plane fitter below.

The top has 71,591 cells of its own (run tp11) against 38,000 estimated,
32,537 of them registers. Nearly all are the switch's. Its three networks
carry 128-bit beats through 2-entry FIFOs next to each slice and each L2
port and through one to three more on every link along the spine, which the
857.7 um die needs to keep each stretch of wire to one cycle. The estimate
assumed 150 um slices and fewer stages, and the count stays under the
76,000 limit without padding or cuts.

Clocks and modes
----------------

============= ============================================== ======== ======================
clock         source                                         period   modes
============= ============================================== ======== ======================
``core_clk``  top pin ``u_pll/clk_out``, slice port ``clk``  709 ps   ``func``
``ref_clk``   top port ``pll_ref_clk``                       10 ns    ``func``, ``shift``
``scan_clk``  top port ``scan_clk``, slice port ``clk``      10 ns    ``shift``
============= ============================================== ======== ======================

The reference and scan clocks are asynchronous to the core clock. Setup
uncertainty is 25 ps, which includes the PLL's 15 ps of period jitter, and
hold uncertainty is 8 ps on every clock. Timing is signed off at SS, 0.63 V,
100 C with 5% OCV on cells and nets and 10% on the SRAMs, whose Liberty is
typical only, and hold also at FF.

In functional mode (``func``) ``scan_mode`` and ``scan_en`` are 0. In shift mode
(``shift``) both are 1, the scan muxes give every register ``scan_clk``, and the
resets come straight from their pins.

The resets ``rst_n`` and ``ref_rst_n`` and the PLL's lock are asynchronous, and
the constraints give their paths no hold check in either mode. In functional
mode each of them reaches only the first stage of a two-flop synchronizer
(``rst_n`` and lock that of ``u_core_reset_sync``, ``ref_rst_n`` that of
``u_ref_reset_sync``, and lock also that of ``u_pll_ctrl.u_lock_sync``), whose
only load is the second stage. A hold miss there makes the stage take a change
one edge early, as an earlier change of the input would, so it moves the reset
or the lock by the one edge that the synchronizer allows anyway. Since no other
register samples these inputs, no two loads can take one change on different
edges. In shift mode the resets reach the D pins of many registers, but every
scan flop then loads its scan input, every clock gate is open, and the tester
holds the resets still while it shifts.

Slice
-----

Data flow
~~~~~~~~~

An evicted tile passes these stages in order:

1. Eviction input. Beats are registered at the pin and framed into tiles
   and configuration packets. Tile beats are written into the two eviction
   staging SRAMs, alternating by beat, so that the writer and the loader can
   both run in every cycle.
2. Tile load. The loader reads a tile's six words into a free tile register.
   The fitter has four tile registers in flops: two evaluation slots, each
   with a shadow that loads while its slot works.
3. Plane fit. The anchor step finds the first uncovered sample and selects it
   and its two neighbours in one cycle. The coefficient step derives z0, dzdx
   and dzdy in the next.
4. Evaluation. The lanes evaluate the plane at every sample, 64/``LANES``
   samples a lane, and each sample keeps its best plane and residual.
5. Packing. The packer forms the compressed stream or the raw tile, writes
   its sectors to the switch, and writes the size code once L2 has accepted
   every sector.

A fill passes the fill request queue, waits while its tile is in the
eviction queue, reads its size code, reserves sector-buffer entries, issues
one read per sector, collects the responses by tag, and is decoded or passed
raw into the fill staging SRAMs or straight to the output register.

Memories
~~~~~~~~

================= ======================= ========= ====================================
memory            macro                   per slice use
================= ======================= ========= ====================================
eviction staging  ``fakeram7_64x256``     2         tiles waiting for the fitter
fill staging      ``fakeram7_64x256``     2         rebuilt tiles waiting for the ROP
size table        ``fakeram_256x64``      2         4-bit size code a tile, banked by tile bit 0
================= ======================= ========= ====================================

The macros' Liberty is typical only (218 ps clock to output), so every SRAM
output is registered before any logic. Each macro sits behind a wrapper
(``zc_sram_64x256``, ``zc_sram_256x64``), and the project's own simulation
models stand for them in every simulation.

Top
---

The top holds the eight slices, the switch (``zc_switch``), the configuration
registers (``zc_cfg``), PLL control (``zc_pll_ctrl``), the PLL (``zc_pll``), the
two scan clock muxes (``zc_clock_mux``) and the reset synchronizers and
distribution.

Floorplan
---------

Slice
~~~~~

The slice core is sized from its synthesized cell area, grown by 24% for
scan, the clock tree and repair until a routed figure exists, at 66%
utilization of cells, taps and macros over the core, and made near-square.
With 12,538 um2 of cells (run s04) the core is 188.7 x 188.5 um, against the
150 x 150 um first estimate. The core is now frozen at 188.298 x 188.190 um,
the size that this sizing gave the routed slice r04, so that the top's
floorplan, grid and routes keep the slice's outline and pins across RTL
changes. The floorplan script stops when the cells need more than a point
away from 66% of that core.
The six macros cover 4 x 33.25 x 46.8 + 2 x 16.72 x 42.0 = 7,629 um2. The
eviction-staging SRAMs and one size-table bank are stacked on the west edge,
the fill-staging SRAMs and the other bank on the east edge, with their pins
facing the centre (the west column is mirrored). The centre holds the tile
registers, the lanes, the packer and the decoder. The ROP pins are on the
north edge (eviction in the west half, fill request and fill data in the
east half) and the switch pins on the south edge (writes and reads west,
responses and completions east), with the clock pin at the middle of the
south edge. The slice routes on M1 to M6, and its M6 straps are its power
pins.

Top
~~~

The north row holds slices 0 to 3 (R0) from west to east, 5.76 um inside the
north edge. The south row holds slices 4 to 7, mirrored about the x axis (MX),
so that their switch pins face the spine and their ROP pins face the south
edge, 5.76 um inside it. The band along each edge holds the ROP ports'
buffers and hold cells, since every port has a buffer. Channels between slices are at most 10 um wide. A west column about
45 um wide holds the PLL in the northwest corner, with a 5 um placement halo
and a routing blockage on M1 to M6, the PLL control and configuration logic,
the west L2 ports 0 to 3, and the reference, PLL control and scan pins. The
spine runs east and west between the rows and holds the switch. An east
column as wide as the west one holds the pins of the east L2 ports 4 to 7.

The spine's height is set by the wires that cross it. Four slices' writes
(about 160 bits each), read requests (about 40) and responses (about 140),
each way, give about 2,700 wires across its middle. At about 29 usable
tracks per um over M2, M4 and M6 that needs about 95 um, but at that height
the cuts beside the slices' switch pins and at the port logic overflowed, so
the spine is 150 um high (Top flow, Die size). With the routed slice
(192.6 x 192.5 um) the floorplan script makes the die 891.3 x 535.0 um.

Clock
-----

The core clock leaves the PLL in the northwest corner, passes the scan mux
next to it and runs in a trunk down the west column and along the spine's
centre line to the middle channel. From the trunk's end, branches run to
the eight slice clock pins and the four partner clock outputs, and the tree
builder makes the register tree of the top. The budget from the PLL output
to any register is 650 ps, with at most 120 ps between the earliest and the
latest register of both levels.

Insertion and spread are judged at SS, 0.63 V and 100 C from the
propagated clock arrivals with extracted parasitics and the constraints'
5% OCV derate, over every register and SRAM clock pin of both levels
(flat timing, ``make flat-top``). The insertion is the latest late arrival
after the PLL's output pin. The spread is that arrival less the earliest
early arrival, less the common-path credit of those two sinks, which is
the difference between late and early arrival at the last pin that their
clock paths share. The figures without the derate are printed beside them.

On this die the farthest slice pin is about 1,010 um of wire from the PLL
pin along the trunk and its branch: 230 um down the west column, 400 um
along the spine to the middle channel, 305 um out to the outer slice
columns and 75 um to the pin. The segments took these times on the routed
top of run rt19, at SS without the derate:

=================================== ========== =============================================
segment                             rt19       how it is built
=================================== ========== =============================================
PLL pin, buffer and scan clock mux  57.6 ps    the mux 5.5 um from the PLL's pin
trunk, 630 um                       287 ps     six BUFx24 steps of 140 um at the default
                                               width, 43 to 60 ps each
trunk end, six loads                58 ps      slice root, four partner branches and the
                                               register root
branch to the slice pins, 380 um    90 to      three BUFx16f steps of 34 to 38 ps and the
                                    200 ps     last buffer before the pins, with pads
slice clock pin to its registers    229.6 ps   the slice's own tree (r04), 24,731 registers
                                    mean       behind five to seven levels, latest about
                                               245 ps
latest register of both levels      789.9 ps   against 650 ps
=================================== ========== =============================================

The slices set the latest arrival, and the top's register tree is padded
so that its registers' mean meets the slices' registers. The partner clock
outputs must each stay within their window of the slice pin beside them
(42 ps ahead to 25 ps behind), and the west and east outputs, which run
from the trunk's end to the die's edges, are the latest branches, so the
slice pins are aimed 20 ps after them (10 ps of advance and 10 ps of pad
tolerance).

The tree stage sets its pads on placement wires, which time the routed
tree wrongly. On run rt22 the extracted top's registers came 29.0 ps later
than that estimate, its slice pins 31.2 to 34.0 ps earlier and its partner
outputs 7.5 to 14.4 ps earlier, so the top's registers sat 70 ps after the
slices' own. The pads now aim on the estimate corrected by these offsets
(``clock(routed_*)`` in the top's clock settings). Since the tree builder
makes the register tree anew in each run, the correction holds to some
30 ps: the registers' mean came 36 ps under its aim on rt23 and 21 ps
under on rt24.

The global router's estimate is worse still for the register tree: on
rt22 it put the registers' mean at 951.4 ps (SS) against 837.5 ps
extracted, and the hold repair of the global-route stage, made on it, put
up to 540 ps of delay cells on the slices' outputs and the L2 inputs,
which then missed setup. The top therefore repairs hold on the ECO stage's
extracted wires alone (run rt23).

The structure reached these figures at SS on the extracted top of run
rt33 (``make flat-top`` and ``make clock-outputs-top``). The judged figures
carry the derate; the others are without it:

=================================== ========== ==============================================
figure                              rt33       limit
=================================== ========== ==============================================
slice clock pins                    527.7 ps   -
                                    on average
top registers' mean                 720.8 ps   -
insertion, latest late arrival,     821.7 ps   650 ps (open; 571.2 ps at FF)
judged
insertion without the derate        674.6 to   -
                                    782.6 ps
spread, late against early less     135.9 ps   120 ps (open; 81.9 ps at FF)
the common-path credit, judged
credit, at the last shared pin      45.0 ps    -
spread without the derate           108.0 ps   - (rt25: 122.1 ps)
partner outputs against their       all in     42 ps ahead to 25 ps behind
slice pins, SS and FF               window
=================================== ========== ==============================================

The latest register is bounded from below by the wire: the farthest slice
pin is about 1,010 um of Manhattan wire from the PLL pin, wherever the
trunk runs, and at the default width each 140 um BUFx24 step takes 43 to
60 ps, so that wire alone costs some 340 ps; with the mux (58 ps), the
branch buffers and the slice's own tree (230 to 245 ps) the latest
register cannot come much before 700 ps at this width. A faster trunk needs
wider wires, and M6 and M7 allow 0.16, 0.288, 0.416 and 0.544 um beside the
default 0.032 um. Down the west column the trunk runs on M7 beside the
straps and can be wide. Along the spine it runs on M6 and crosses an M7
strap pair every 10.8 um, where the rails' via stacks leave M6 pads 0.27 um
apart, which a 0.16 um wire with its spacing cannot pass (run rt20).
Shorter steps do not help, since a BUFx24 step costs about 25 ps before any
wire (run rt21, stopped). These are the three attempts that the insertion
item records in the pending list. The change left for a later layout is a
band along the spine's centre line without rows or rails, so that the
trunk and the column branches can run at 0.16 um or more (a fifth of the
default resistance, for an estimated 100 to 150 ps).

Port timing
-----------

Port delays count from the mean clock arrival at the top's registers
(ROP ports 285 ps, L2 ports 355 ps each way). Three causes of the port
misses were found and fixed at their source:

* A single clock gate for a whole port FIFO slot sat two or three levels
  above its registers, so a port's valid or ready reached a gate whose
  clock came 110 to 140 ps ahead of the registers it fed. Each port-facing
  FIFO and port buffer now has a gate for each 16 bits, each driving its
  registers directly (run rt22; loading those stages through the data path
  instead put a 300-load buffer tree on each port's valid, run rt20).
* The global-route stage's hold repair padded the L2 inputs and the
  slices' outputs on a clock estimate 114 ps too late, and those cells made
  the setup paths fail. Hold is now repaired on extracted wires (rt23).
* The pads left the top's registers 70 ps after the slices' own, so the
  ROP inputs into the slices, counted from the top's registers, missed by
  142 ps (rt22). The pads now aim on the routed offsets (rt23).

What remains is a budget that the ports cannot meet at this insertion. On
each side of a port the partner's reference (the top's registers, some
750 ps after the PLL pin) and the capturing register are timed with the
5% OCV derate, late against early, with no common-path credit between
them, which costs some 70 to 80 ps a side. The ROP ports show it
plainly: an input runs from its pin through a buffer to the slice's pin,
and the sum of an input's and an output's slack does not move with the
top's register tree (about -145 ps on rt24); moving the tree only trades
one for the other. The L2 inputs also carry hold cells sized for the most
demanding end of a shared net (41.7 ps of hold slack at FF left on an
``l2p*_rsp_tag`` end that misses setup by 93 ps on rt24). The slice's
flow bounds the hold requirement at its input pins from the top's budget
(earliest arrivals 20 ps ahead of its mean register clock at the ROP and
switch inputs in sign-off, 40 ps in the layout stages, 10 ps at
``rst_n``), and the top's clock tree stage leaves hold to the ECO stage's
extracted wires, so the ROP inputs reach the slices through their port
buffers alone. The routed-top check reads -30.0 ps of functional setup at
SS on rt33, at the ports alone (-79.2 ps on rt25, -135.0 ps on rt30). What
the ports' window lacks falls on hold instead: the shift mode's hold at the
same inputs, whose reference is the scan clock's mean (-17.9 ps at FF), and
the functional hold at six registers behind one L2 tag input (-25.0 ps at
FF), which the ECO stage's hold repair left because the input's buffers
also feed registers that miss setup (``runs/rt33.rst``). The item stays
open with its attempts in the pending list.

Power
-----

The slice has M1 and M2 rails, M5 straps (also over the SRAMs' M4 pins) and
M6 straps, which are its block pins. The top has M7 straps over the slices,
an M8 and M9 mesh, and feed points on M9 at the bump pitch, which sign-off
takes as sources. The static IR-drop limit of 2% is shared out as 0.6%
within the slice and 1.4% from the feed points to the slice pins, with 4 mW
for each SRAM. The PLL has its own 0.7 V pair, ``VDDPLL`` and ``VSSPLL``
(3 mW), fed from M9 points above it by straps that do not touch the core
grid, which has a cut-out over the PLL.

Sign-off applies each slice's power (88.09 mW, run so07) as about 126 mA a
rail entering the top's grid along the slice's middle line: a node at the
middle of each of the slice's 36 M6 straps of each rail, 3.5 mA each. The
top's grid is sized for that current:

=================== ================================== ==========================================
part                size                               reason
=================== ================================== ==========================================
M7 on the middle    one VSS and one VDD strap,         puts an M6-to-M7 via array within 0.4 um of
line                0.544 um, 0.388 um left of each    each node; the M6 strap (0.288 um,
                    slice column's middle              1.3 ohm/um) otherwise ran up to 5.4 um to
                                                       the next strap of its net
M7 elsewhere        0.544 um pairs every 10.8 um       signals cross the slices on M7
M7 over the west    one pair at the rows' east end     the trunk's BUFx24 buffers stand there, 7 to
trunk               in the west column                 8 um of rail from the next straps (rt22)
M8 and M9           1.96 um, 1.04 um apart,            33% of each layer for each net, against
                    a pair every 6 um                  16% at 1.6 um every 10 um; M8 and M9 are
                                                       at most 2 um wide, and wires of 1 um and
                                                       more stand 1 um apart
feed points         a bump every 40 um for each rail,  the closest pitch that keeps 28 um between
                    16 um pads, a point on every M9    the two rails' bumps; about three points a
                    strap under a pad                  pad
=================== ================================== ==========================================

A resistive estimate of M6 to M9 under sign-off's current and sign-off's
layer resistances (0.38 ohm a square on M6, 0.401 on M7 to M9, 8.2 ohm a
cut on V6 and V7, 6.3 on V8), made with ``scripts/grid_estimate.py``, gave
32.7 mV for the grid of rt19, where sign-off read 27.9 mV (so07), and
15.7 mV for this grid, or about 13 mV scaled by sign-off's reading.

Sign-off's ``ir`` check on the release's layout (run rt25, release run
so10) reads 1.81% on VDD (12.7 mV), against 1.4%; its VSS solve had not
ended when this was written. The drop peaks at the node where sign-off applies
each slice's current, 12.7 mV under slice 0 and 12.1 mV under slice 4 on
VDD, against 7 to 8.6 mV under the other columns' slices, so the west
column of slices is short of grid. An earlier check of the grid alone on
run rt22 read 1.45% on VSS and less on VDD, but it ran in a build without
the slice's sign-off report, and its slice nodes show no drop at all, so
the slices' current was left out and that reading does not stand. The M7
pair added over the west trunk's buffers (rt25), sized from that reading,
left the drop at those buffers as it was (9.5 mV on VDD).

Budgets
-------

=================================== ====================================
item                                figure
=================================== ====================================
ROP ports (top)                     285 ps input and output delay
L2 ports (top)                      355 ps input and output delay
PLL control ports                   4.5 ns on ``ref_clk``
slice ports                         per port group, in the slice's sign-off configuration
Vt                                  SLVT at most 28% of cells
layers                              slice M1 to M6, top M1 to M7, M8 and M9 for power
=================================== ====================================

Port delays count from the mean clock arrival at the port registers,
because the ROP and L2 partners are clocked from the same tree at the
insertion delay of those registers.

Units and flow
--------------

.. include:: parts/fitter.rst

.. include:: parts/eviction.rst

.. include:: parts/fill.rst

.. include:: parts/switch.rst

.. include:: parts/top.rst

.. include:: parts/model.rst

.. include:: parts/flow.rst

.. include:: parts/top_flow.rst
