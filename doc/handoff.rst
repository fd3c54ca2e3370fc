Tekapo-ZC hand-off views
========================

Tekapo-ZC goes to GPU integration as two hardened levels, the slice
``zc_slice`` and the top ``zc_top``, which holds eight slices and the
clocking team's PLL ``zc_pll``. ``make handoff`` collects the views of both
levels from their routed builds into ``build/handoff/``, one folder a level
and one for the PLL. Nothing in that folder is committed. ``make
handoff-check`` reads every view back with a tool that uses it.

Views
-----

Each level's folder holds these files, named after the level (shown here for
the top):

======================= ============================================================
file                    contains
======================= ============================================================
``zc_top.gds``          the merged GDS of the routed level, copied from the flow's
                        ``final.gds``
``zc_top.lef``          the abstract: outline, signal pins, supply pins and an
                        obstruction over every layer in use
``zc_top_SS.lib``,      timing models at SS, TT and FF, functional mode
``_TT``, ``_FF``
``zc_top.v``            the routed netlist without supply pins, taps, fillers and
                        decaps
``zc_top.pg.v``         the routed netlist with supply pins and every cell
``zc_top_SS.spef``,     parasitics for each timing corner
``_TT``, ``_FF``
``zc_top.func.sdc``,    the constraints of the functional and the shift mode
``zc_top.shift.sdc``
======================= ============================================================

``build/handoff/zc_pll/`` holds the PLL's abstract, its black box and its
Liberty at the three corners, as the clocking team delivered them.

How the views are made
----------------------

The slice's abstract and timing models are copies of the ones that the top
was built with (``make views-slice``), so you see the slice exactly as the
top's flow saw it. The top's abstract, its netlists and its models are
written from the routed database by ``flow/lib/handoff.tcl``, each in a
session of its own. The abstract is written as the slice's is, with every
layer in use blocked. The netlists are written with and without supply
pins. The top's PLL supplies, ``VDDPLL`` and ``VSSPLL``, are nets without a
port in the layout, so the session gives them ports before it writes the
netlist with supply pins, to match the abstract's pins.

Each top model is written with that corner's libraries alone and from the
functional constraints without ``set_driving_cell``, for the reasons given
for the slice's views (Implementation flow, Views for the top). ``scan_en``
and ``scan_mode`` are held at 0, so the models have no scan arcs. Both
levels come from one extraction with a single RC corner, so the three SPEF
files of a level are the same file under three names.

The GDS, the parasitics and the constraints are plain copies. The
constraints source the sign-off helper that places the port budgets at the
mean clock arrival, so you need that helper to read them.

``make handoff`` depends on the files that ``final-slice``, ``views-slice``
and ``final-top`` build, so in a clean checkout it runs the whole flow
first. To collect the views of routed builds that lie elsewhere, name them
on the command line:

.. code-block:: sh

   make handoff HANDOFF_SLICE_BUILD=/path/to/zc_slice HANDOFF_TOP_BUILD=/path/to/zc_top

Check with ``make -n`` first that no stage of either level would run.

Top timing model
----------------

The core clock starts inside the top, at the PLL's output pin, so the top
has no clock port that its ROP and L2 port timing could refer to. The model
session therefore drives the PLL's output net from a port of its own,
``core_clk``, and the model marks that pin internal. It appears in neither
the abstract nor the netlist. You time the model by creating the core clock
on it, with propagated clocks:

.. code-block:: tcl

   create_clock -name core_clk -period 709 [get_pins u_zc/core_clk]
   set_propagated_clock [all_clocks]

The setup and hold arcs of every core-clock port, and the delays from
``core_clk`` to every output and to the partner clocks ``clk_out_*``, then
count from the PLL pin. The partners, clocked from ``clk_out_*``, see their
clock through the same pin.

Note these points when you use the model:

- Setup and hold arcs include the design's 5% OCV. Delay arcs do not, so
  apply the same ``set_timing_derate`` on the model's cell delays in your
  own run. The comparison below is made that way.
- With ideal clocks, OpenSTA counts the model's clock tree arcs as latency
  at the checks, which is wrong for these arcs, because they already hold
  the insertion. Time it with propagated clocks.
- Path exceptions with ``-through`` or ``-to`` are left out of the model, so
  the scan outputs and the clock-domain crossings are timed tighter than the
  constraints ask.
- The few microns of wire from the PLL pin to the first clock buffer are not
  in the model, because the extraction names the PLL pin and not the new
  port. The comparison's differences, all under 1 ps, include it.
- Place-and-route tools that take a cell's pins from LEF alone cannot name
  the internal pin. The model has been read in OpenSTA only.

Reading the views back
----------------------

``make handoff-check`` runs three read-backs, each as a target of its own,
and fails if any of them fails:

========================= ==================================================================
target                    reads and checks
========================= ==================================================================
``handoff-check-layout``  In OpenROAD, the kit's technology and cell LEF, the macros inside
                          the level and the level's LEF. The macro must be a block of the
                          routed die's size, its signal pins must be the netlist's ports
                          with the same directions, its supply pins the extra ports of the
                          netlist with supply pins, and every pin must have shapes inside
                          the outline. In KLayout, the GDS must have the level as its only
                          top cell, a bounding box equal to the LEF's size to a database
                          unit, and a label for every LEF pin.
``handoff-check-timing``  In the place-and-route tool, the netlist linked against the
                          cells' and macros' Liberty and LEF (for the top, the slice's and
                          the PLL's hand-off views), with each corner's SPEF under the
                          functional constraints, and at SS under the shift constraints. A
                          link error, a cell without Liberty or a loaded net without
                          parasitics fails it. Outputs that drive nothing have no wire and
                          are only counted. The worst slacks are printed for information.
``handoff-check-model``   The top's models at each corner against the routed top, below.
========================= ==================================================================

The model comparison times 19 sampled ports of the top twice at each
corner: on the routed netlist with its SPEF in the place-and-route tool, and on
the model inside a wrapper netlist in OpenSTA. The samples are ROP and L2
inputs and outputs of several slices and ports, ``rst_out_n`` and the four
``clk_out_*``. Each sample gets a budget of zero on the core clock and no
uncertainty. Setup and hold are taken from the slacks of each input, and the
latest and earliest arrival at each output. Every difference between the two
must stay within 2 ps, which is 0.3% of the 709 ps period and well under the
25 ps of setup uncertainty. A sample that is not timed on either side also
fails.

Each line of the read-back starts with ``handoff:``. Logs and reports go to
``reports/`` in each level's folder.

Results on rt25
---------------

The read-back ran on the routed top of run rt25 and the routed slice it was
built on (layout r04). The model comparison and the timing read-back pass.
The layout read-back passes for the slice and fails for the top:

====================================== ======================== ==========================
check                                  slice                    top
====================================== ======================== ==========================
LEF size against the routed die        192.618 x 192.510 um     890.688 x 546.558 um
LEF signal pins against netlist ports  909 of 909               7,194 of 7,194
LEF supply pins                        VDD, VSS                 VDD, VSS, VDDPLL, VSSPLL
LEF pin shapes inside the outline      pass                     fail (VSS)
GDS bounding box against the LEF       equal                    890.699 x 546.585 um, fail
GDS labels of the LEF pins             911 of 911               7,198 of 7,198
unannotated loaded nets, each corner   0 (33 outputs unloaded)  0 (8 outputs unloaded)
model against routed top, SS           \-                       38 arcs, at most 1.08 ps
model against routed top, TT           \-                       38 arcs, at most 1.08 ps
model against routed top, FF           \-                       38 arcs, at most 0.92 ps
====================================== ======================== ==========================

The top's rows start on the die's south and west edges, so the M7 straps
of its core grid, which reach down to the first row's rails, stand 27 nm
below the outline, and the GDS starts at x = -0.011 um and y = -0.027 um.
The abstract shows the same VSS shapes outside its size. The PLL's supply
pins, added to the floorplan after rt19, are now in both views. A core one
row inside the south edge clears the straps (run rt27) but moved the
placement enough to lose the flat functional margin, so it was not adopted
and the item stays open.
