Implementation flow
===================

The slice is built from RTL to a routed layout and its GDS by make, one stage at a time.
Each stage is a short Tcl script of OpenROAD commands under ``flow/lib/``,
which reads the level's settings from ``flow/<level>/setup.tcl`` and saves a
database (``.odb``) for the next stage and a DEF for every other tool. The
tools that run each step, and their versions, are listed in ``tools/``.

Stages
------

=============== ================================ ============================================
stage           script                           result in ``build/zc_slice/``
=============== ================================ ============================================
synthesis       ``tools/synth.tcl``              ``synth/zc_slice.v``, ``synth/cells.rpt``,
                                                 ``synth/hints/`` for the equivalence check
floorplan       ``flow/lib/floorplan.tcl`` with  ``floorplan.odb``: core, macros, taps, pins,
                ``flow/zc_slice/floorplan.tcl``  power grid
scan swap       ``flow/lib/scan_swap.tcl``       ``scan_swap.odb``: every flop a scan flop,
                                                 every clock gate's SE on ``scan_en``
global place    ``flow/lib/global_place.tcl``    ``global_place.odb``
scan stitch     ``flow/lib/scan_stitch.tcl``     ``scan_stitch.odb``: four chains
repair          ``flow/lib/repair.tcl``          ``repair.odb``: port buffers, slew, setup
detailed place  ``flow/lib/place.tcl``           ``place.odb``, ``place.def``, ``place.v``
clock tree      ``flow/lib/cts.tcl`` with        ``cts.odb``: tree, SRAM clocks, setup and
                ``flow/zc_slice/clock.tcl``      hold repair at SS and FF
global route    ``flow/lib/global_route.tcl``    ``global_route.odb``: routes, repair on them,
                with ``flow/lib/ports.tcl``      port buffers that the repair took out put back
detailed route  ``flow/lib/route.tcl``           ``route.odb``: fillers, decaps, wires
ECO             ``flow/lib/eco.tcl``             ``eco.odb``: setup and hold repair on extracted
                with ``flow/lib/ports.tcl``      wires (the top's in both modes, then delay
                                                 cells at the pins), port buffers put back
final           ``flow/lib/final.tcl``           ``final.odb``, ``final.def``, ``final.v``,
                                                 ``final.spef``
GDS             ``flow/lib/stream.tcl``,         ``final.gds``
                ``flow/lib/gds.py``
views           ``flow/lib/views.tcl``           ``views/``: LEF and Liberty for the top
=============== ================================ ============================================

You run the flow with these targets:

================== =============================================================
target             does
================== =============================================================
``synth-slice``    synthesizes the slice (``LANES=16`` sets the sizing parameter)
``floor-slice``    runs up to the floorplan
``place-slice``    runs up to detailed placement
``cts-slice``      runs up to the clock tree
``route-slice``    runs up to detailed routing
``eco-slice``      runs up to the timing ECO on the routed slice
``final-slice``    writes the final database, netlist, parasitics and GDS
``picture-slice``  draws the placed and the routed slice into ``runs/``
``check-slice``    holds the placed slice to the floorplan and scan targets
``timing-slice``   checks timing, constraints, legality and supplies at placement
``clock-slice``    holds the routed slice's clock insertion to its budget
``early-slice``    runs sign-off's early checks on the placed DEF
``eq-slice``       proves the synthesized and placed netlists equal to the RTL
``views-slice``    writes the slice's LEF and its SS, TT and FF Liberty models
``ci-slice``       runs synthesis, placement and every check above but the views
``clean``          removes ``build/zc_slice``
================== =============================================================

A stage reruns only when the content of one of its inputs changes: make keeps
a SHA-256 sum of the inputs beside each result (``floorplan.sum`` and so on)
and rewrites it only when it differs. Touching a file, or rebuilding a stage
that gives the same bytes, starts nothing downstream. The settings file is an
input of every stage, so an edit there reruns the whole flow (about one
minute to placement).

Logs stand beside the results (``floorplan.log``), and each stage writes a
short area and timing report into ``reports/``.

Settings
--------

Everything that belongs to one level stands in ``flow/<level>/setup.tcl``,
grouped by stage (``synth``, ``layout``, ``floorplan``, ``grid``, ``place``,
``scan``, ``repair``). The flow library holds no level's numbers, so the top
reuses it with its own settings file and floorplan script. The platform's
files are named once, in ``flow/lib/platform.tcl``.

Synthesis maps to LVT and RVT, LVT first, and bars every flop whose scan twin
has a different output: DFFHQx4 and DFFLQx4 (their twins have only QN), the
flop with asynchronous set and clear (no twin), RVT and SLVT flops (flops stay
LVT) and latches. SLVT is allowed in layout only, in a second round of setup
repair after LVT and RVT have done what they can, and a swap by slack then
holds it under 28% of the cells (``limit_slvt`` in ``flow/lib/common.tcl``):
the SLVT cells with the most setup slack go back to LVT first. Both rounds
work on to 20 ps of slack (``repair(setup_margin)``), because detailed
placement takes back 5 to 9 ps.

Synthesis puts an ICGx1_ASAP7_75t_R in front of every group of eight or more
registers that share an enable (``synth(clock_gate)``,
``synth(clock_gate_bits)``), in place of the hold multiplexer of each bit.
The gates that the RTL instantiates are kept as they are. At ``LANES=32``
this gives 982 inferred gates over 7,624 bits beside the RTL's 72, and the
slice shrinks from 90,917 to 85,419 cells (run s04, which the record of run
s05 compares with the same RTL synthesized without gates).

Constraints
-----------

``constraints/zc_slice.func.sdc`` and ``constraints/zc_slice.shift.sdc`` are
in picoseconds and femtofarads. The functional mode clocks ``clk`` as
``core_clk`` at 709 ps and holds ``scan_en`` at 0. The shift mode clocks it as
``scan_clk`` at 10 ns and holds ``scan_en`` at 1. Both set 25 ps of setup and
8 ps of hold uncertainty, 5% early and late derates on cells and nets and 10%
on the SRAMs, whose Liberty is typical only. Every port is driven by a
BUFx4 and loaded with 5 fF, and every budget counts from the mean clock
arrival at the registers (``at_mean_arrival``).

The layout stages read ``constraints/zc_slice.layout.sdc``, the functional
constraints with the inputs' earliest arrivals further ahead (Port budgets
above), with ``scan_en`` left free, so that the chains get hold repair in
the same run, and drop the setup paths that start at ``scan_en``, which is
static in the functional mode. Synthesis, the timing views and sign-off
read the functional constraints.

Floorplan
---------

The core is sized from the synthesized cell area, grown by 24% for scan, the
clock tree and repair, plus the taps and the six SRAMs, at 66% utilization,
and is square to within a row. The floorplan script sizes it twice: once to
count the taps, then again with their area. The core itself is frozen
at the 188.298 x 188.190 um that the sizing gave layout r04
(``floorplan(core)``), and the sizing only checks that the cells need 66% of
it within a point. The first synthesis of the
committed RTL with clock gating (run s04) gave these figures:

============================== ================
figure                         value
============================== ================
standard-cell area (LEF)       12,722 um2
grown by 24%                   15,775 um2
taps                           94 um2
SRAMs (4 x 1,556 + 2 x 702)    7,629 um2
core at 66%                    188.7 x 188.5 um
============================== ================

The eviction staging SRAMs and size-table bank 0 stand in a column on the
west edge, mirrored (MY) so that their pins, on the left edge of the macro in
M4, face the centre. The fill staging SRAMs and bank 1 stand on the east edge
unmirrored. Each column is flush with its core edge, the 64x256 SRAMs at the
top and the bank at the bottom, with equal channels between them, which the
placer fills with logic. Every macro sits on a 0.432 x 2.16 um grid, so that
its M4 pins lie on M4 tracks and the rows line up with it. Rows are cut 2 um
around each macro.

Pins are placed by group. ``clk`` is at the middle of the south edge, with
``rst_n``, ``slice_id``, ``interleave``, ``scan_en`` and ``scan_in`` just west of it and
``scan_out`` just east. The ROP ports are on the north edge: ``rop_ev_*`` in the
west half, ``rop_fill_req_*`` and ``rop_fill_*`` in the east half. The switch
ports are on the south edge: ``sw_wr_*`` and ``sw_rd_*`` in the west half,
``sw_rsp_*`` and ``sw_wr_done`` in the east half. North and south pins are on
M5, and signals route on M2 to M6.

The power grid has M1 and M2 rails on the rows, M5 straps (0.12 um, in pairs
every 3.6 um) and M6 straps (0.288 um, every 5.4 um), which are the block's
supply pins. With M5 pairs every 5.4 um the slice dropped 0.633% on VDD,
over its 0.6% share of the 2% budget, at the rails between straps (run
r03); every 3.6 um it drops 0.409% on VDD and 0.327% on VSS (run r04). Over each SRAM a macro grid adds M5 straps of its own and vias
down to the SRAM's M4 supply pins. That grid has no halo, so that the core
straps still reach the rails beside the macro.

Scan
----

After the floorplan, every flop is rebuilt as its scan twin under the same
name (DFFHQNx1 becomes SDFHx1, and so on), its SE pin on ``scan_en``.
Synthesis ties the test enable (SE) of the clock gates that it infers low, so
the same stage moves every SE that a tie cell drives to ``scan_en`` and
removes a tie cell left without loads. Every gate is then open in shift mode
and every flop shifts. ASAP7's
scan flops have only QN. A DFFHQN already drives QN, so its function is kept
as it is. A flop with a Q output would get an inverter behind the twin's QN,
but synthesis bars those flops, so none occurs.

After global placement the flops are cut into four strips of equal count from
west to east, one chain each (``scan_in[n]`` to ``scan_out[n]``). A chain runs
up the west half of its strip and down the east half in 5.4 um bands, each
band the other way round, so that it starts and ends near the scan pins on
the south edge. The chains differ by one flop at most. A synchronizer's first
stage (register ``meta`` of a ``zc_sync`` instance, whose names end in
``sync``) is kept right ahead of its second stage (``q``), so it feeds nothing
else and never ends a chain. The slice has no synchronizer
today, but the top's flow uses the same script. The clock tree stage later stitches
each chain again with the same flops, grouped by clock leaf (see Clock tree
and routing), so ``check-slice`` holds the placed order only.

Each chain shifts through QN, so a bit is inverted at every flop. A shift
test must expect ``scan_out[n]`` to carry the value shifted in, inverted once
for every flop of the chain, which ``build/zc_slice/reports/scan_chains.txt``
counts.

Port budgets
------------

The top is not placed yet, so the slice's budgets come from the floorplan of
the top: the slices stand in two rows against the north and south edges,
their switch pins face the spine, and the switch has a register stage next to
each slice's switch pins. The budget is the delay outside the slice, counted
from the mean clock arrival. These figures are used (SS, with derates):

==================================== ========
item                                 delay
==================================== ========
flop clock to output                 60 ps
flop setup                           25 ps
port buffer                          15 ps
wire, 30 um of M4/M5 with buffers    15 ps
skew between spine and slice flops   60 ps
==================================== ========

============ ======================= ============ ============= ==========================================
group        ports                   input (ps)   output (ps)   derivation
============ ======================= ============ ============= ==========================================
ROP          ``rop_*``               310          310           partner's 285 at the top pin, plus 10 um
                                                                to the slice pin and the top's port buffer
switch       ``sw_*``                370          340           top side needs 150 in, 115 out; the slice
                                                                needs 85 in, 120 out; the 450 ps left is
                                                                split evenly
reset        ``rst_n``, ``slice_id`` 150                        the top's last reset stage stands at the
                                                                pin: clock to output, wire and skew
interleave   ``interleave``          370                        static out of reset; the top stages it
                                                                beside the switch ports
scan (func)  ``scan_*``              370          340           as the switch ports
shift mode   every port              2,000        2,000         up to 800 um of top wiring from the west
                                                                edge (about 500 ps), 20% of 10 ns
============ ======================= ============ ============= ==========================================

The reset budget is tighter than the others because ``rst_n`` also reaches the
ready outputs through logic (``rop_ev_ready``, ``rop_fill_req_ready`` and
``sw_rsp_ready`` are forced low during reset). That path has 684 - 150 - 310 =
224 ps inside the slice, for up to 190 um from the south edge to a north pin,
so the reset must meet the registered ready at the last gate before the
output. The budgets stand as ``[[timing.port]]`` entries in
``signoff/zc_slice.toml``, and the top's flow must hold its side to them.

The earliest arrivals come from the top. Its registers take the core clock
ahead of the slices' registers at FF, so its data can reach a slice pin
before the slice's mean register clock: the ROP, switch and reset inputs
are held from 30, 30 and 10 ps ahead of that mean (``input_ns[0]``), the
other inputs from the mean. Hold at these inputs is then the slice's: its
own hold repair pads the short branches behind a pin, and the timing view
gives the top a hold requirement that a ROP input meets through its port
buffer alone (``rop_ev_valid`` 74 ps at FF on r09, 103 ps on r07, where
the earliest arrival was the mean and the top padded the pin with delay
cells that setup paid at SS). The layout stages hold every input but
``scan_en`` from 10 ps further ahead (``constraints/zc_slice.layout.sdc``),
because the layout's timer and sign-off pick different reference registers
for the mean (the layout's nearest the mean of SS and FF together,
sign-off's nearest each corner's own). The ROP inputs stop at 40 ps in the
layout stages: from 50 ps the hold repair pads the trunk of
``rop_fill_ready``, and the fill staging's registers behind it miss setup.

Budgets from the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the top is routed, ``make budgets-routed-top`` reads the budgets off
it, and its figures replace the ones above. It times the routed top at SS and at FF on its extracted wires, with the
slices as their timing views of the same corner and the clock propagated,
and counts each copy's
figures from that copy's clock pin plus the routed slice's own mean clock
arrival at its registers (``scripts/slice_clock_mean.tcl``), which is where
the slice's constraints count from. Arrivals and the mean are taken midway
between early and late, as sign-off takes the mean.

=========== ================================================================ =======================
figure      definition, for each pin                                         maps onto
=========== ================================================================ =======================
input       latest arrival at the pin, less the reference                    ``input_ns[1]``
            earliest arrival at the pin, less the reference, SS or FF        ``input_ns[0]`` if < 0
output      reference + 709 - 25 ps, less the setup required time there      ``output_ns[1]``
            reference + 8 ps, less the hold required time, SS or FF          ``output_ns[0]`` if < 0
=========== ================================================================ =======================

The reference is the copy's clock pin plus the slice's mean insertion
(229.6 ps at SS and 144.4 ps at FF on r04), and the latest figures count at
SS. The
output figure is the time that the top takes after the pin, wire, logic,
setup and clock offset included. Each group takes the worst figure over
its pins in all eight copies, rounded outward to 5 ps, and the script fails
where the entry that binds a group in ``signoff/zc_slice.toml`` does not
cover it. ``interleave`` and ``scan_in`` are printed but not judged,
because the top times them as a four-cycle path and a 2 ns bound.
The target has no rule for the routed databases, so you can point it at
another build without starting a stage there:

.. code-block:: sh

   make budgets-routed-top TOP_BUILD=/path/to/zc_top SLICE_BUILD=/path/to/zc_slice

On the routed top of run rt19 and the routed slice r04 it gives:

=========== ========== ============ ================== ============= ================================
group       direction  before       latest at SS       earliest      worst pin at SS
=========== ========== ============ ================== ============= ================================
``rop_*``   input      0 to 310 ps  411.8 ps           -62.4 ps (SS) ``u_slice_2/rop_ev_data[63]``
``rop_*``   output     310 ps       563.3 ps           9.6 ps (FF)   ``u_slice_5/rop_fill_data[161]``
``sw_*``    input      0 to 370 ps  329.0 ps           -19.1 ps (FF) ``u_slice_1/sw_wr_ready``
``sw_*``    output     340 ps       523.9 ps           6.9 ps (FF)   ``u_slice_2/sw_wr_addr[8]``
``rst_n``   input      0 to 200 ps  181.8 ps           -3.7 ps (FF)  ``u_slice_7/rst_n``
``scan_*``  output     340 ps       316.0 ps           34.0 ps (FF)  ``u_slice_1/scan_out[3]``
=========== ========== ============ ================== ============= ================================

Rounded outward to 5 ps these would be ROP inputs -65 to 415 ps and
outputs 565 ps, switch inputs -20 to 330 ps and outputs 525 ps, ``rst_n``
-5 to 185 ps and ``scan_out`` 320 ps. Apart from the earliest input
arrivals above, they are not set in the slice's constraints or its sign-off
configuration, which keep the plan's budgets (ROP 310 ps, switch 370 ps in
and 340 ps out), because the routed slice r04 misses them (run so08) and
most of each output figure is a fault of the top rather than a need of the
slice, as below. ``make budgets-routed-top`` therefore fails on the current
top, and the pending list carries ``zc_slice_budgets_routed``.

Most of each output figure is delay cells that the top's hold repair put
behind the slice pins. The worst ROP output passes three of them (216 ps)
between the slice pin and its port, and the worst switch output five
(about 360 ps) before its ingress register. The earliest ROP inputs come
62 ps before the slice's mean, because the top's port delays count from the
top's registers, which are clocked about 30 ps before the slices' registers,
and a hold figure takes the early arrival of that clock, about 50 ps ahead
of its mean at SS.

Note that the midway convention leaves out the on-chip variation of the
trunk down to the slice pin (about 35 ps either way at SS). The top's own
timing against the slice views, and the flat timing, do take it in.

Checks
------

``make check-slice`` runs ``scripts/check_floorplan.tcl`` on the placed DEF
and the settings. It fails if any of these does not hold:

- the core is within 10% of square;
- the planned utilization is 66% within one point and the placed one is not
  above 67%, and the sizing record belongs to this core;
- the six SRAMs stand in their columns, flush with the edge, west ones MY and
  east ones R0;
- every pin is on its edge and in its half, and ``clk`` within 1 um of the
  middle of the south edge;
- the signal layers lie within M1 to M6, and no pin or strap is above M6;
- every flop is a scan flop, four chains run from ``scan_in[n]`` to
  ``scan_out[n]`` through buffers and inverters only, they hold every scan flop
  and differ by one flop at most, and a synchronizer's first stage is always
  followed by its own second stage, never by another flop or ``scan_out``;
- the SE pin of every scan flop and every clock gate is driven from
  ``scan_en`` through buffers only.

To see it fail, rotate one macro in a copy of the DEF and check the copy (the
sizing record stays the same):

.. code-block:: sh

   sed 's/\(u_ev_staging.u_stage_0.u_ram fakeram7_64x256 .* \)FN ;/\1N ;/' \
       build/zc_slice/place.def > build/zc_slice/rotated.def
   FLOW_LEVEL=zc_slice FLOW_BUILD=build/zc_slice CHECK_DEF=build/zc_slice/rotated.def \
       openroad -no_init -exit scripts/check_floorplan.tcl

It then reports ``check: macro u_ev_staging.u_stage_0.u_ram FAILED
(fakeram7_64x256 R0 on the west edge, flush, pins face the centre as MY)`` and
``check: 1 FAILED``, and ends with exit code 1. This was run on the placed slice of run p03, whose
own DEF passes every check.

The growth of 24% stands until a routed figure exists. On run p03 it was
already used up at placement (66.05%), and run p05 placed at 65.05%, both
before the clock tree and hold repair. The routed slice is therefore likely
to come out above 66% unless the next floorplan grows the area further.

Placement timing check
----------------------

``make timing-slice`` runs ``scripts/check_flow_timing.tcl`` on the placed DEF
with the constraints as the flow reads them and wires estimated from the
placement. It fails if any of these does not hold:

- no line of the constraint read reports an object ``not found`` (a warning
  STA-xxxx);
- the worst setup slack is not negative, unless ``signoff/pending`` has a
  row ``zc_slice_place_wns`` (a project key, which sign-off leaves alone
  because it has no colon) whose bound the slack meets;
- ``check_setup -unconstrained_endpoints`` finds no untimed output or data
  pin;
- ``check_placement`` passes, and every macro is placed inside the die
  without overlapping another;
- every supply pin of every instance is on a net, and ``check_power_grid``
  finds every shape of VDD and VSS joined.

Any other check that fails is printed as open (``OPEN KEY``), and does not
fail the run, if the pending list has a row under ``zc_slice_place_`` and
the check's name with underscores (``zc_slice_place_constrained_endpoints``).
You can point
the script at other inputs with ``CHECK_DEF``, ``CHECK_SDC`` and
``CHECK_PENDING``. To see it fail, give it a copy of the functional
constraints with the clock at 600 ps, the output delays of ``scan_out``
left out and a misspelled port, and a copy of the DEF in which
size-table bank 0 is moved onto the second eviction SRAM:

.. code-block:: sh

   sed -e 's/-period 709/-period 600/' -e '/^set_output_delay .*scan_outputs$/d' \
       constraints/zc_slice.func.sdc > bad.sdc
   echo 'set_input_delay 10 -clock core_clk [get_ports sw_wr_redy]' >> bad.sdc
   sed 's/\(g_bank\\\[0\\\].u_bank.u_ram fakeram_256x64 + FIXED \)( 2160 2160 )/\1( 2160 69120 )/' \
       build/zc_slice/place.def > bad.def
   FLOW_LEVEL=zc_slice FLOW_BUILD=build/zc_slice CHECK_DEF=bad.def CHECK_SDC=bad.sdc \
       openroad -no_init -threads 8 -exit scripts/check_flow_timing.tcl

On the placed slice of run p06 it then reports these lines and ends with exit
code 1, while the slice's own DEF and constraints pass every check:

.. code-block:: text

   timing check: constraints FAILED (bad.sdc, objects not found: 1 {[WARNING STA-0366] port 'sw_wr_redy' not found.})
   timing check: setup slack FAILED (WNS -102.21 ps, TNS -78361.84 ps)
   timing check: constrained endpoints FAILED (unconstrained: 4 {scan_out[0]} {scan_out[1]} {scan_out[2]})
   timing check: macro placement FAILED (6 macros, outside the core or overlapping: 1 {u_size_table.g_bank\[0\].u_bank.u_ram over u_ev_staging.u_stage_1.u_ram})
   timing check: 4 FAILED

A pending row for ``zc_slice_place_wns`` lets the 600 ps clock alone pass
only if its bound is at or below that slack (``>= -102.2 ps`` on p06). Note
that ``check_placement`` did not report the moved bank, which overlaps
standard cells, so the macro check of the script is needed. No fault was put
into the supplies, so the last two checks have been seen to pass only.

Equivalence
-----------

``make eq-slice`` proves the synthesized netlist and the placed netlist
(``place.v``, scan stitched, taps left out) equal to the RTL, and ``make
eq-routed-slice`` the routed netlist (``final.v``), whose chains the clock
tree stage has stitched again and whose cells the routing and ECO stages
have repaired. Synthesis
writes the reference of the RTL without ``scan_out`` and
``scripts/remove_ports.py`` takes ``scan_out`` off a copy of each netlist, so
that the chains are not compared. The proof holds ``scan_en`` at 0, lists
every clock of ``designs/zc_slice.json`` (only ``clk``) and takes clock gates
as enables. Each proof has a budget of 600 s, and only a proven equivalence
passes. On runs p05 and p06 both proofs passed in about 21 s each, and
the routed netlist of the rt25 flow in 27 s with its reference (run ci01):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)

The shift mode is not proved. The chains are held to their placed order by
``check-slice`` alone. The order that the clock tree stage gives them was
traced once with the same rules on the final DEF of run r03.

Clock tree and routing
----------------------

The clock tree is built from the ``clk`` pin at the middle of the south edge
with the settings of ``flow/zc_slice/clock.tcl``. The tree uses SLVT buffers
from BUFx4 to BUFx24, with leaves of up to 24 registers within 50 um, a slew
aim of 50 ps and a skew limit of 30 ps. Clock wires are estimated as M5
(``set_wire_rc -clock -layer M5``), and the upper levels get double width and
spacing. The tree builder would put the six SRAM clock pins on a branch of
their own, ahead of the registers, so the stage takes them off the clock
first. It then joins each to the nearest leaf of the ungated register tree
and gives that leaf a BUFx12f, because the SRAM's pin and wire would
otherwise slow the clock edge of the leaf's registers beyond the aim.

The scan chains are stitched by place before the tree, and neighbours in a
chain often sit on different leaves, where their SI path sees the skew
between the two. The clock tree stage therefore stitches each chain again
with the same flops, keeping the first and the last in place. It follows
each chain from its ``scan_in`` through buffers, inverters and delay cells,
clock inverters included, which placement repair may use as rebuffers. It visits the
leaves up the west half of the chain's strip and down the east half in
12 um bands (``clock(restitch_band)``), and within a leaf goes to the
nearest flop each time. A synchronizer's two stages stay together. On the
slice this cut the changes of leaf along the chains from 20,223 to 2,960 and
the delay cells of hold repair from 20,566 to 5,403, for 4% more wire.

After the tree the constraints are read again with ``::clock_tree_built``
set, so that the port budgets count from the tree's mean arrival. Setup is
then repaired at SS to 10 ps of slack, first in LVT and RVT and then with
SLVT under its cap, and hold at SS and FF to 10 ps, with the HB delay cells
freed. Global routing runs on M2 to M6 with a quarter of each layer held
back (``route(adjustment)``), and setup and hold are repaired once more on
the routed wires. The rows are then filled with decaps and fillers of each
threshold flavour, and the detailed router routes the slice. The kit has no
antenna rules and no diode cell, so only the router's own antenna cure runs.

The ECO stage then mends the setup misses that are left on the routed slice.
It extracts the wires, reads the parasitics at SS and FF, and repairs setup
at SS to ``route(setup_margin)`` (5 ps) by sizing and threshold swaps. The
repaired nets are timed without wires until they are routed again, which
the margin covers. The tree stage's 10 ps (``clock(setup_margin)``) is
meant for wires still to be routed; on a trial of run rt33 with it the
repair resized 567 cells for the last few picoseconds and, timed in full,
ended worse than it began, so it was taken back and a port path stayed at
-5.7 ps. Hold is repaired only if it falls below the lower of its level
before the stage and ``clock(hold_margin)``, because a hold repair that runs
at all also pads a few hundred ends that meet hold narrowly. Every cell that
kept its master is locked while the legalizer runs, so only resized and new
cells move. A cell that the router left a marker at is padded by a site on
each side, so that it is moved off its neighbours, and the router's last
markers are cleared that way. Only the nets whose pins changed or moved lose
their wires, and the router routes them again from an incremental global
route. The final stage reads ``eco.odb`` and writes the database and the DEF
before extraction, because extraction drops the router's patches.

The GDS is merged from ``final.def`` and the cells' GDS by KLayout
(``flow/lib/stream.tcl``). The kit ships the SRAMs' LEF and Liberty only,
so their cells stay empty in the GDS and sign-off takes them as black boxes.

``make clock-slice`` times the routed slice at SS on its extracted wires and
writes ``reports/clock_insertion.rpt``. The insertion of a register is its
clock latency midway between early and late, as sign-off takes it, counted
from the input of the tree's root. The check fails if the latest register
is over ``clock(max_latency)`` (200 ps) or the spread from earliest to
latest is over twice ``clock(max_skew)``, unless the pending list has
``zc_slice_clock_latency`` or ``zc_slice_clock_spread`` with a bound that
the figure meets.

These figures were reached on the placement of run p05 (runs c03 and r03):

=================================== ==================================
figure                              value
=================================== ==================================
clock insertion at SS, extracted    183.5 to 231.9 ps, mean 204.3 ps
tree buffers                        1,703 (depth 5 to 7)
setup WNS at SS, extracted          +0.8 ps
hold WNS at FF, extracted           +3.0 ps
global route overflow               none
router violations                   0
cells (fillers and decaps aside)    107,685
utilization                         67.5%
=================================== ==================================

The insertion misses the 200 ps budget by up to 32 ps. With LVT buffers the
tree took 293 to 311 ps by the tree builder's own estimate, which includes
the driving cell on the clock port (run c01). With SLVT buffers no cluster
size, slew aim or set of buffer sizes that was tried brought its latest
register under 245 ps in that estimate, because 24,731 registers need five
to seven levels at about 35 ps a level at SS. The latest registers sit
behind the fitter's word clock gates, whose subtrees add three stages; with
a slew aim of 50 ps (``clock(max_slew)``, 60 ps before) those stages are
driven harder, and on r09 the insertion is 176.1 to 215.5 ps, mean 192.5 ps
(``make clock-slice``, run rt33; 229.5 ps latest with the 60 ps aim in one
of that run's trials).

Views for the top
-----------------

``make views-slice`` writes the slice's views into ``build/zc_slice/views/``
from the routed database, timed on its extracted wires:

===================== =============================================================
file                  contains
===================== =============================================================
``zc_slice.lef``      the outline, the signal pins on M5, the M6 straps of VDD and
                      VSS as supply pins and an obstruction over M1 to M6
``zc_slice_SS.lib``   library ``zc_slice_SS``, cell ``zc_slice``, at SS
``zc_slice_TT.lib``   library ``zc_slice_TT`` at TT
``zc_slice_FF.lib``   library ``zc_slice_FF`` at FF
===================== =============================================================

Each Liberty model is written in a session of its own with that corner's
libraries alone, because a session with several corners gives every model
the slow clock-to-output. The models are timed from a copy of the functional
constraints without ``set_driving_cell`` (``views/zc_slice.views.sdc``),
because the driving cell of the clock port would otherwise be counted into
every arc. ``scan_en`` is held at 0, so the models have no scan arcs.

The models carry the tree's insertion as the clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (173 and 245 ps at
SS, 118 and 164 ps at FF for a sharp rising edge on run r03), so the top
must balance its trunk to them.

Continuous integration
----------------------

``make ci-slice`` runs ``synth-slice``, ``place-slice``, ``check-slice``,
``timing-slice``, ``early-slice``, ``eq-slice``, ``final-slice``,
``eq-routed-slice``, ``clock-slice`` and ``targets-slice`` in turn, with 8
threads each, prints the time of each and stops at the first failure. The
early sign-off writes to ``build/signoff-early/zc_slice``. From an empty
build folder the targets up to ``eq-slice`` took 315 s on the RTL of run
p06.
