rt24 and rt25: repair within reach, an M7 pair over the west trunk
==================================================================

Both runs were built on this machine at eight threads from the routed
slice (r04's layout), each from the commit named below, and judged with
the flow's timer on the extracted top, ``make flat-top``, ``make
clock-outputs-top`` and ``make sources-top``.

* rt24 (commit c87691e) lets the setup repair go on past the ports, whose
  misses it cannot reach, and close the top's own register paths
  (``tools/repair_options.tcl``).
* rt25 (commit 538d3a6) adds one M7 strap pair over the trunk's buffers
  in the west column, where sign-off's ``ir`` check alone on rt22 found its
  highest drop (VSS 10.1 mV, VDD 9.4 mV at ``clock_trunk_1``). That check
  ran in a build without the slice's sign-off report, and its slice nodes
  show no drop, so it left the slices' current out. The release run so10
  measured rt25 with it (the plan's Power section): the pair left the drop
  at the trunk buffer as it was, and the slices of the west column set the
  top's drop.

================================================= =========== =========== ===========
figure (flow's timer at SS unless named)          rt23        rt24        rt25
================================================= =========== =========== ===========
setup WNS after the final stage                   -96.2 ps    -120.7 ps   -79.1 ps
setup TNS                                         -117.2 ns   -67.8 ns    -84.5 ns
hold WNS (with the layout margins)                -16.8 ps    +1.1 ps     +0.6 ps
failing classes                                   ports and   ports       ports
                                                  register
                                                  paths
flat functional setup at SS                       -53.5 ps    +9.9 ps     +9.9 ps
flat hold at SS and FF, both modes                +13.2, +7.9 +15.1, +7.9 +18.2, +7.9
core clock insertion at SS, without the derate    691.8-816.2 709.5-814.1 691.5-813.6
spread at SS / FF, without the derate             124.4/76.0  104.6/73.6  122.1/70.3
partner outputs within their window, SS and FF    yes         yes         yes
feed points as the floorplan records              -           -           yes
================================================= =========== =========== ===========

The ports' worst slack moves by 20 to 40 ps between these layouts, with
the top's register tree, which the tree builder builds anew in each run
(registers' mean 739.1, 754.0 ps; slice pins 539 to 561 ps). The ROP
inputs and the slices' ROP outputs trade slack as that tree moves; their
sum stays near -145 ps.
