Top flow
========

The top is built with the same stage scripts as the slice (Implementation
flow), from its own settings file ``flow/zc_top/setup.tcl``, its own floorplan
script and its own scan stitch. The eight slices and the PLL are macros
throughout: synthesis reads their Liberty, and layout reads their LEF. Only
the switch, the configuration registers, PLL control, the clock muxes and the
reset logic are synthesized at this level.

Stages
------

=============== ===================================== ==============================================
stage           script                                result in ``build/zc_top/``
=============== ===================================== ==============================================
synthesis       ``tools/synth.tcl``                   ``synth/zc_top.v``, ``synth/cells.rpt``
floorplan       ``flow/lib/floorplan.tcl`` with       ``floorplan.odb``: die, macros, regions, taps,
                ``flow/zc_top/floorplan.tcl``         pins, power grid, ``reports/power_sources.toml``
scan swap       ``flow/lib/scan_swap.tcl``            ``scan_swap.odb``: every top flop a scan flop
global place    ``flow/lib/global_place.tcl``         ``global_place.odb``
scan stitch     ``flow/zc_top/scan_stitch.tcl``       ``scan_stitch.odb``: eight chains into the slices
repair          ``flow/lib/repair.tcl``               ``repair.odb``: port buffers, slew, setup
detailed place  ``flow/lib/place.tcl``                ``place.odb``, ``place.def``
=============== ===================================== ==============================================

The make rules stand in ``mk/zc_top.mk``:

================== =============================================================
target             does
================== =============================================================
``synth-top``      synthesizes the top
``floor-top``      runs up to the floorplan
``place-top``      runs up to detailed placement
``picture-top``    draws the placed top into ``runs/zc_top_place.png``
``early-top``      runs sign-off's early checks on the placed DEF
================== =============================================================

A stage reruns only when the content of one of its inputs changes, as for the
slice. The slice's abstract is one of those inputs. It is read from
``build/zc_slice/views/`` (``zc_slice.lef`` and ``zc_slice_SS.lib``,
``_TT`` and ``_FF``). ``SLICE_VIEWS=DIR`` on the make command line points the
flow at another copy, such as a provisional abstract made from the slice's
ports before the placed slice exists.

Synthesis
---------

Synthesis maps to LVT and RVT with the slice's rules (flops LVT, with a scan
twin of the same output), keeps every register and every instantiated clock
gate, and treats ``rst_n`` and ``ref_rst_n`` as resets. It reads only the
top's own RTL. The slices and the PLL stay instances of their Liberty cells.

=================================== ========== ==========
figure                              ts01       tp11
=================================== ========== ==========
cells, macros aside                 48,330     71,591
registers                           19,437     32,537
=================================== ========== ==========

The switch holds all but about a hundred of the registers. ts01 is the
switch with its first link classes, tp11 the switch staged for the real die
(Sector switch, Stages by distance). The count is above the plan's 38,000
for the top, for the reasons that the plan gives.

Floorplan
---------

Die size
~~~~~~~~

The die is sized from the slice's abstract. The floorplan script reads the
slice's width W and height H from its LEF and places every macro origin on a
0.192 um grid, the common multiple of the M5 and M7 track pitches.

=============================== =================================== ============ =============
item                            rule                                150 um block routed slice
=============================== =================================== ============ =============
slice                           W x H from the LEF                  150 x 150    192.6 x 192.5
west column                     PLL 30 um, 5 um keep-out each side, 45.12 um     45.12 um
                                PLL control and west L2 pins
slices                          4 W, each on the grid               600.00 um    771.26 um
channels                        3 x 10 um (9.984 on the grid)       29.95 um     29.95 um
east column                     east L2 pins, as wide as the west   10.00 um     45.12 um
width                                                               685.63 um    891.26 um
spine                           crossing wires, ends and slice      95.18 um     150.02 um
                                pins, see below
height                          2 H + spine                         395.18 um    535.04 um
=============================== =================================== ============ =============

The first column is the provisional block the flow was developed on, the
second the routed slice's own abstract, which the flow reads now.

The spine was first sized by the wires that cross its middle. Each direction
carries the traffic of four slices: writes (about 160 bits each), read
requests (about 40) and responses (about 140), 2,720 wires in all. M2, M4
and M6 run east and west with 27.8, 20.8 and 15.6 tracks per um. Taking
about 45% of them as usable beside the cells' pins, the rails and the vias
down to the cells gives 29 tracks per um, so the spine needed 94 um, rounded
to 95.

That height did not route (run rt01). Every vertical cut through the spine
carries about 2,800 nets, as planned, but the cut next to each group of
slice pins carries 500 to 700 more, and the switch's ends carry the links of
all eight slices into the port logic. The slices cover M1 to M6 above and
below the spine, so none of this can leave the spine's height before the
columns. The spine is now 150 um high, which leaves about 2,800 of some
5,400 usable horizontal tracks to the links, and the east column is as wide
as the west one, so that the L2 pins at both ends spread over 320 um and
their wires turn into the spine in the columns.

Macros
~~~~~~

Slices 0 to 3 stand in the north row (R0) and slices 4 to 7 in the south row,
mirrored about the x axis (MX), each row 5.76 um inside its edge
(``floorplan(rop_band)``). Their switch pins then face the spine, and their
ROP pins face the die's edges across that band, which holds the ROP ports'
buffers and hold cells. Up to run rt10 the rows stood flush with the edges
and the ROP nets had neither wire nor buffer; sign-off failed them on
parasitics, port buffers and hold (run so04). The rows of standard cells cover the whole die, and the
placer keeps 1 um off every slice.

The PLL is placed unflipped in the northwest corner, 5 um from both edges, on
the 0.192 um grid. A placement blockage covers it and 5 um around it, and a
routing obstruction on M1 to M6 covers the PLL itself, so that nothing but
M7 and above passes over it. The taps under the keep-out are removed with
their rows.

Regions
~~~~~~~

Inclusive regions, made at global placement, hold the switch's registers
where its stage tables expect them. Only the flops carry module names after
synthesis, so a region holds them and the gates between follow by wire
length. The kinds in use are listed in ``place(regions)``:

=================== ============================================== =================================
kind                cells                                          region
=================== ============================================== =================================
``slice_fifos``     each slice's request FIFOs; its response       as wide as the slice's request
                    merge, last response stages and last           or response data pins (at least
                    completion registers                           36 um) and 35 um deep, at those
                                                                   pins
``link_stages``     the link stages between                        a box for each stage, see below
``reset_branches``  slice c's two branch registers and the gates   10 x 10 um at slice c's ``rst_n``
                    that drive its ``rst_n`` and nothing else      pin
=================== ============================================== =================================

Stage *k* of a link of *n* stages is held at (*k* + 1) / *n* of the way from
the source's data pins to the spine's end, in the half of the spine that
faces its slice and between the slice-side boxes. Each box is 12 um wide or
wider where its registers need more room at a density of 0.35, and boxes
that would overlap are joined. The regions are removed again right after
global placement: the legalizer keeps every cell outside a group out of the
group's region, so kept regions pushed the select gates and repair buffers
between the switch's registers out of the spine's ends, by up to 265 um (run
tp08).

The port logic (the last request stages, port arbiters and output buffers,
the response FIFOs at the ports and the per-slice response merges) has no
region. Held at the spine's ends, first in 60 um and then in 90 and 120 um,
or in the columns beside them, its cells piled up against the region's edge
next to the links and overflowed the horizontal tracks there (runs rt02 to
rt05a). Left to the placer at a density of 0.4, it spreads over the spine's
last 200 um at each end and meets timing (run rt05b).

Pins
~~~~

Each ROP pin is placed on the die's edge straight out from its slice's own
pin (M5, same x, same size), at the north edge for slices 0 to 3 and the south
edge for slices 4 to 7. Placement repair buffers it like every other port,
and hold repair reaches it. Each slice has 557 ROP pins over 132 um of its
edge.

=========================================== ======================================= ================
pins                                        edge                                    layers
=========================================== ======================================= ================
``rop<N>_*``                                out from slice N's pins, north or south M5
``l2p0_*`` to ``l2p3_*``, ``clk_out_west``  west, 320 um about the spine's middle   M4, M6
``l2p4_*`` to ``l2p7_*``, ``clk_out_east``  east, 320 um about the spine's middle   M4, M6
``pll_ref_clk``, ``pll_ctrl_*``,            west, between the spine and the PLL     M4, M6
``rst_n``, ``ref_rst_n``, ``rst_out_n``,
``scan_*``
``clk_out_north``, ``clk_out_south``        middle channel, north and south          M5
=========================================== ======================================= ================

Each group of four L2 ports has 1,337 pins for 316 um of edge, which M4 and M6
at one track apart hold with about 11,500 places. Signals route on M2 to M7,
and cross the slices only on M7.

Power grid
----------

============ ======== =============== ===================================================
layer        width    pitch of a pair use
============ ======== =============== ===================================================
M1, M2       0.018 um row             rails on the top's rows
M7           0.544 um 10.8 um         straps over the whole die, joined to the rails
                                      below and to the slices' M6 straps
M7           0.544 um slice pitch     one pair on each slice column's middle line
                                      (VSS 0.388 um left of it, VDD 0.348 um right)
M8           1.96 um  6 um            mesh
M9           1.96 um  6 um            mesh and feed points
============ ======== =============== ===================================================

The plan's Power section derives these sizes from the current that
sign-off applies. Until run rt19 M8 and M9 were 1.6 um wide every 10 um,
and no M7 strap stood on the slices' middle lines.

The rails join the M7 straps through via stacks, whose cuts stand at
0.078 um pitch: without a pitch their V6 cuts stood 34 nm apart against the
rule's 45 (sign-off run so06). A macro grid over the slices joins their M6
supply straps to the M7 straps above them, with cuts at 0.078 um pitch for
the same rule. M8 and M9 are joined with cuts at 0.114 um, because the
default via arrays there break the spacing rule as well.

The core grid's M7, M8 and M9 are cut out over the PLL and its 5 um
keep-out. The PLL's own pair, ``VDDPLL`` and ``VSSPLL``, has M8 straps across
the macro that land on its M7 stripes and M9 straps above them, 1.6 um wide
every 10 um, with a feed point for each net above the PLL.

Bumps
~~~~~

The supply comes from bumps above M9, at a pitch of 40 um for each rail, with
the VSS bumps offset from the VDD bumps by half a pitch in both axes, so that
no two bumps are closer than 28 um. A bump's pad is 16 um wide, which covers
two or three M9 straps of its net at a 6 um pitch. Sign-off takes a feed
point on each M9 strap of the net under each pad, at the pad's centre. The
floorplan writes the points into ``build/zc_top/reports/power_sources.toml``,
and ``signoff/zc_top.toml`` lists them (918 for VDD and 765 for VSS from
run rt20; 502 and 461 before it).

This even spread of the slices' power is not what sign-off applies. It
takes each slice's power in along the slice's middle line, which is what the
grid is now sized for (the plan's Power section): on the grid of rt12,
sign-off read 3.99% on VDD (run so07), where the even estimate above gave
about 0.4%.

Clock trunk
-----------

The clock tree stage (``flow/zc_top/cts.tcl``, with its settings in
``flow/zc_top/clock.tcl``) builds the trunk and the branches to the slices
and the partner outputs itself, and leaves only the register tree to the
tree builder. Run it with ``make cts-top``. The budget of the Tekapo-ZC plan
is 650 ps from the PLL output to any register in either level and 120 ps of
skew across both levels. Left to itself, the tree builder moved
``u_core_clock_mux`` to the middle of the die, put 240 to 360 ps of buffers
between the PLL and the mux, and reached the registers after 760 to 860 ps.

The stage first places ``u_core_clock_mux`` 5.5 um east of the PLL's
``clk_out`` pin and locks it. The trunk is six BUFx24 (SLVT), the first right
beside the mux and the others about 124 um apart, down the west column and
along the spine's centre line to the middle channel. Three buffers stand at
the trunk's end:

================== =============================================================
buffer             drives
================== =============================================================
register root      the register tree, which the tree builder makes below it
slice root         four column branches along the centre line, one BUFx16f about
                   every 140 um, the last at the column's clock pin x, driving
                   both slices of the column (47 um each way)
partner branches   ``clk_out_west`` and ``clk_out_east`` along the spine,
                   ``clk_out_north`` and ``clk_out_south`` up the middle channel
================== =============================================================

Each partner branch ends on the output buffer at its port. The buffers that
placement had put between the core clock and the output buffers are removed.
The trunk, the branches and the mux are locked and don't-touch before the
tree builder runs, so that it builds below the register root alone. The
trunk and branches route at the default width on M6 and M7. A wider rule
must use one of the widths that M6 and M7 allow (0.032, 0.16, 0.288, 0.416
and 0.544 um); at 0.16 um it routed wide only down the west column, since
the rails' via stacks under each M7 strap pair leave M6 pads 0.27 um apart
along the spine, and the trunk came no faster (run rt20). The stage reads
the functional constraints only, in which ``core_clk`` is the one clock
through the mux, so the tree builder never sees two generated clocks on the
mux output.

After the register tree, the stage sets ``clock_tree_built`` and reads the
constraints again, so that the port budgets count from the tree and the
partner outputs are timed against their slice pins. It then pads each branch
with BUFx4 cells ahead of its last buffer, timed at SS on the placement's
wires and corrected by what routing changes: the registers +29 ps, the slice
pins -32 ps and the partner outputs -10 ps, as measured on run rt22
(``clock(routed_*)``). The slice pins aim at the registers' mean arrival
less the slice's own mean insertion (230 ps, r04), or later where a column
or a partner output cannot come earlier; where a partner output limits
them, the aim adds the 10 ps that a branch may stay short of it unpadded.
Each partner output aims 10 ps ahead of its slice pin, inside its window
(42 ps ahead to 25 ps behind), and gets only whole pads that keep it at or
ahead of its aim. The partner branches start at the trunk's end like the
slice branches, because a west branch from the west column, padded with
eleven small buffers, was 39 ps early at FF while it met the window at SS.
After the branches the stage balances the shift mode. There ``scan_mode``
gives both clock muxes ``scan_clk``: the core registers take it at the end
of the core tree, the reference-domain registers through the reference
mux's short branch beside the scan clock pin, which came 550 to 660 ps
early at SS (runs so04 and so12) and spread the shift mode's port
registers past the clocks check's 0.5 ns. A probe clock on ``scan_clk``
with ``scan_mode`` at 1 measures both means at SS, and the stage pads the
mux's scan input with BUFx4 cells, half of the estimate in the first round
and then at the delay that the pads gave, until the reference domain meets
the registers' mean (rt34: 32 pads, 793.1 ps against 785.5 ps on the
placement's wires). The branch carries ``scan_clk`` alone, so the
functional mode does not see the pads.

Setup repair follows at SS and FF. Hold is repaired only on extracted
wires, in the ECO stage, to 5 ps of margin, in the functional and the shift
mode together at SS and FF; the stage extracts the wires before it reads
the constraints, so that the port budgets count from the routed tree's
mean arrival. The repair adds no delay where a net feeds ends that miss
hold and ends that miss setup, so each end that it leaves under the margin
then gets HB1 cells at its own pin, while its setup keeps 5 ps or, on a
path from an input port, -45 ps (``route(pad_setup_floor)``): there the
functional setup at SS and the hold at FF share one path (run rt34: 552
cells). The global router's estimate of
the register tree was 114 ps too late at SS on run rt22, and the hold repair
of that stage put delay cells on the slices' outputs and the L2 inputs that
then failed setup (run rt23). The clock tree stage's placement wires misjudge
the routed tree in the same way: the delay cells that its hold repair put at
the ROP and L2 inputs kept 40 ps and more of hold slack at FF once routed,
and the inputs paid them in setup at SS (run rt33's trials). The top's setup
repair goes on past the ports' misses, which it cannot reach, to close the
paths between its own registers (run rt24).

These figures are for run rt34, extracted, at SS unless named; the setup
and hold figures are the ECO stage's, which reads the extracted wires
before the constraints:

=========================================== ================ ================
figure                                      SS               FF
=========================================== ================ ================
registers, mean arrival from the PLL pin    734.6 ps         516.0 ps
slice clock pins (8)                        522.0 to 545.5   374.5 to 385.9
                                            ps               ps
partner outputs from their slice pin        -31.0 to +6.2    -15.3 to +1.9
                                            ps               ps
setup WNS, TNS (flow's timer)               -49.2 ps,
                                            -26.8 ns
hold WNS, worst of both modes and corners   -5.3 ps
=========================================== ================ ================

The setup misses lie at the ROP and L2 ports alone (the plan's Port timing
section); the delay cells that the ECO stage put at these inputs for their
hold at FF account for most of the total. The hold figure lies at
``clk_out_east``, a partner clock output, which the stage does not pad;
the registers' worst is +0.2 ps, at ingress registers behind L2 response
inputs whose setup kept further cells off. The latest register of both
levels comes 828.8 ps after the PLL pin at SS with the OCV derate (789.3 ps
without it), over the 650 ps budget (the plan's Clock section).

Constraints
-----------

``constraints/zc_top.func.sdc`` and ``constraints/zc_top.shift.sdc`` are in
picoseconds and femtofarads. Both set 25 ps of setup and 8 ps of hold
uncertainty on every clock, 5% early and late derates on cells and nets, a
BUFx4 driver on every input and 5 fF on every output.

The layout stages read the functional constraints, as sign-off, flat
timing and the project's checks do; the ECO stage reads the shift
constraints beside them as a second mode. In the shift mode the
reference-domain registers take ``scan_clk`` through the reference clock
mux, and the tree stage pads that branch to the mean arrival of the top's
registers (Clock tree above), so their outputs (``pll_ctrl_rsp_*``,
``pll_ctrl_ready`` and ``scan_out[0]``, where the stitch ends chain 0 with
them) need no margin of their own.

========== ================================= =========== ======================
clock      source                            period      modes
========== ================================= =========== ======================
core_clk   ``u_pll/clk_out``                 709 ps      func
ref_clk    ``pll_ref_clk``                   10 ns       func, shift
scan_clk   ``scan_clk``                      10 ns       shift
clk_out_*  the four output ports             709 ps      func (generated from core_clk)
========== ================================= =========== ======================

The functional mode holds ``scan_mode`` and ``scan_en`` at 0, so both clock
muxes pass their functional clock. The shift mode holds both at 1, so both
pass ``scan_clk``, and ``ref_clk`` then reaches only the PLL's reference pin.

Every budget counts from the mean clock arrival at the registers
(``at_mean_arrival``).

=================== =========== ============ ========== =================================
ports               clock       input (ps)   output     note
=================== =========== ============ ========== =================================
``rop*``            core_clk    285          285        the limits
``l2p*``            core_clk    355          355        the limits
``rst_out_n``       core_clk                 355        as the L2 ports
``scan_in``,        core_clk    355          355        bounded to 2 ns in this mode
``scan_out``
``pll_ctrl_*``      ref_clk     4,500        4,500      the limits
every port (shift)  scan_clk    2,000        2,000      20% of 10 ns
=================== =========== ============ ========== =================================

These exceptions stand in the functional mode:

- ``rst_n``, ``ref_rst_n`` and ``u_pll/lock`` are asynchronous and reach
  only the first stages of their synchronizers, through which they pass with
  a latency of one edge more or less. Their paths are bounded to one core
  period (``set_max_delay -ignore_clock_latency``), so that no asynchronous
  input stays unconstrained, and have no hold check. The scan bypass after
  each synchronizer and each reset branch is a mux of kit cells
  (``zc_scan_mux``), because synthesis otherwise adds a consensus term
  through which ``rst_n`` still reached the outputs with ``scan_mode`` at 0
  (run tp10).
- Between ``core_clk`` and ``ref_clk`` every path is bounded to one core
  period with no hold check. These are the core-reset flag into
  ``u_pll_ctrl.u_core_reset_sync``, the interleave setting into
  ``u_pll_ctrl.u_interleave_sync``, and the one scan connection in chain 0
  where the reference-domain flops meet the core flops.
- The scan ports' paths are only bounded, to 2 ns, because with ``scan_en`` at
  0 the inputs reach only unselected scan pins and no partner reads the
  outputs. Chain 0 ends in the reference domain, so ``scan_out[0]`` leaves
  it like the other crossings.
- The core copy of the interleave setting (``u_pll_ctrl.interleave``) has four
  cycles for setup, because it loads only while the core is held in reset and
  no slice sends before its 256-cycle sweep ends.
- The switch's reset (``g_reset_branch[8].stage_2``) has two cycles to the
  registers through which every switch stage takes it, because it cannot
  cross the spine in one. Each copy may take a change on either of two
  edges, which is safe because the reset is held far longer than two cycles
  and nothing enters the switch in the two cycles after it rises. The top
  testbench asserts both.

In the shift mode the resets and the lock are bounded to 2 ns with no hold
check, and the control word into the PLL (``scan_clk`` to ``ref_clk``) to
10 ns. The interleave setting's path from ``u_cfg.interleave`` into the D pins
of the first stages of ``u_pll_ctrl.u_interleave_sync`` has no hold check in
this mode: both domains run on ``scan_clk``, balanced at their mean arrival
but through two branches of the tree, and ``scan_en`` at 1 holds every scan flop's
SE at 1, with which the SDFH cell's next state is its SI alone (the
Liberty's ``next_state`` of ``IQN`` reduces to ``!SI``). The scan flush's
trace checks on each routed netlist that every SE pin comes from ``scan_en``
through buffers, inverters and assigns with an even number of inversions.

Scan
----

After the floorplan every top flop becomes its scan twin (the slice's
``scan_swap`` script). After global placement ``scan_stitch.tcl`` builds the
eight chains that ``zc_top`` describes: ``scan_in[c]`` enters chain 0 of
slice c, whose four chains run in turn to the slice's ``scan_out[3]``, from
which chain c passes the top's own flops to ``scan_out[c]``. The slices'
scan inputs so keep the connections that the RTL gives them, and only the
scan outputs, which the RTL ties to the slices' last chains, change at
layout. The top's flops are cut into eight lengths that differ by one flop at
most, the northern half for chains 0 to 3 and the southern half for chains 4
to 7, each half in strips from west to east, so that chain c starts at
slice c. Within a strip a chain runs in columns 5.4 um wide, each column the
other way round, from the slice towards the scan pins.

The 68 reference-domain flops (``u_cfg``, the reference half of
``u_pll_ctrl`` and ``u_ref_reset_sync``) end chain 0, next to the scan pins,
so that a chain changes clock domain at most once. In shift mode they run on
``scan_clk`` through ``u_ref_clock_mux``. A synchronizer's first stage
(``meta``) is kept right ahead of its own second stage (``q``), so it feeds
nothing else and never ends a chain. The stitch removes any buffers and
inverters that synthesis or placement had put between the slice's
``scan_out[3]`` and ``scan_out[c]``, and writes the chains into
``build/zc_top/reports/scan_chains.txt``, each line with ``from u_slice_c``
to say that the chain passes the slice before the top's flops.

Placement results
-----------------

The placed top is timed at SS with ideal clocks, 5% OCV and 25 ps of setup
uncertainty. The run records give the details (tp01 to tp04 on the
provisional block, tp05 to tp07 on the placed slice's views).

=============================== ================= =================
figure                          tp04              tp07
=============================== ================= =================
die                             685.6 x 395.2 um  857.7 x 480.6 um
standard-cell area, placed      12,014 um2        11,871 um2
utilization, slices included    71.3%             75.6%
WNS                             -213.7 ps         -379.9 ps
TNS                             -13.9 ns          -500.3 ns
failing endpoints               926               3,764
=============================== ================= =================

On the placed slice's views three groups of paths fail:

- The write and read port FIFOs (3,114 endpoints, up to -255 ps). On the
  larger die two links are longer than the 800 um that the switch's longest
  class covers (requests from column 0 to the east ports, responses from the
  west ports to column 3), and most others moved up a class. The switch's
  link classes must be set again for a column pitch of 203 um.
- The asynchronous resets and lock (up to -413 ps). The 1 ns bound includes
  the slice's 475 ps of ``rst_n`` setup, which leaves about 525 ps for up to
  850 um from the west column.
- The registered reset release into the slices (-218 ps at ``u_slice_3/rst_n``)
  against the slice's 150 ps budget for ``rst_n``, and the L2 response
  readies (-380 ps).

Routing
-------

Global routing, detailed routing, the timing ECO, the final stage and the
GDS use the slice's scripts (``flow/lib/global_route.tcl``, ``route.tcl``,
``eco.tcl``, ``final.tcl`` and ``stream.tcl``) with the top's settings, in
the sections Routing and GDS of ``flow/zc_top/setup.tcl``:

===================== ==========================================================
target                does
===================== ==========================================================
``cts-top``           runs up to the clock tree, ``cts.odb``
``route-top``         runs global and detailed routing, ``route.odb``
``eco-top``           repairs timing on the routed wires, ``eco.odb``
``final-top``         writes ``final.odb``, ``final.def``, ``final.v``,
                      ``final.spef`` and ``final.gds``
``picture-route-top`` draws the routed top into ``runs/zc_top_route.png``
``eq-routed-top``     proves the routed netlist equal to the RTL
``timing-routed-top`` times the routed top's setup and hold, ports included
===================== ==========================================================

Signals route on M2 to M7, with a quarter of each layer kept free for
detailed routing. Setup repair in the global-route and ECO stages may take
out the buffer between a port and its logic (run rt12: ``l2p0_rd_ready``);
``flow/lib/ports.tcl`` lists the bare ports before each repair and buffers
again those that the repair left bare. In runs rt15 and rt19 it found none
to restore. The GDS merges the cells' layouts and the slice's own GDS,
``final.gds`` in the folder above the slice's views (``SLICE_VIEWS``). The
PLL has only an abstract, so its cell stays empty, as do the SRAMs inside
the slices.

With the spine of runs rt05b to rt08 the top routes. Global routing leaves
some 11,000 tracks over the adjusted capacity, all on gcell edges that
still have free tracks, and detailed routing ends with no violations in
about 100 s on 8 threads. The ECO stage, extraction and the GDS merge
follow; the GDS has ``zc_pll`` and the SRAMs as its only empty cells. The
setup misses that remain after routing lie at the L2 ports' clock gates
(runs rt06 to rt08).

``make eq-routed-top`` proves ``final.v`` equal to the RTL in the
functional mode, with the slices and the PLL as boxes compared at their
pins. As for the slice, the reference and a copy of the netlist leave out
``scan_out`` and the proof holds ``scan_en`` at 0. ``scan_mode`` stays free.
The proof lists ``pll_ref_clk`` and ``scan_clk`` from
``designs/zc_top.json`` and checks no glitches or crossings, which a design
of several clocks leaves to sign-off. It passed in 16 s on the rt25 flow
(run ci01).

``make timing-routed-top`` runs ``scripts/check_routed_timing.tcl`` on
``final.def`` and ``final.spef`` with the slices and the PLL as their
timing views and the clocks propagated, under the sign-off constraints of
each mode (``constraints/zc_top.func.sdc`` and ``zc_top.shift.sdc``), one
corner a session. No port is left out. Setup is judged at SS and hold at SS
and FF, each by its worst slack and its total negative slack, under the keys
``zc_top_routed_MODE_CORNER_setup`` (or ``_hold``) and the same with
``_tns``. A miss passes only within the bound of its pending row. The
total fails when a port group that does not set the worst slack gets
worse, unless other endpoints gain as much. The reports are in
``build/zc_top/routed/``. The four sessions took 8.5 minutes on the rt25
flow (run ci01).
