rt26 and rt27: the top's core inside its outline (not adopted)
==============================================================

The hand-off read-back of rt25 (``make handoff-check``) passes the timing
views of both levels (38 arcs of the top's model within 1.08 ps of the
routed top at SS, TT and FF) and the slice's layout views, and fails the
top's abstract and GDS: the M7 straps of the core grid reach 27 nm below
the die (``( 42640 -27 )`` in the DEF's special wiring, 67 shapes), and the
GDS's bounding box starts at (-0.011, -0.027) um. The top's rows start on
the die's south and west edges, and the straps reach down to the rails of
the first row.

Two layouts moved the core inside the die, each built from rt25's commit
with the change below (not committed):

* rt26 set the core one row (0.27 um) inside the south edge and one site
  (0.054 um) inside the west edge. Its ECO route ended with 51 spacing
  violations between the west edge's control pins' wires and the rails,
  and extraction stopped on a short (``pll_ctrl_rsp_data[7]``).
* rt27 set the core one row inside the south edge only. No special wiring
  lies outside the die. The flow's timer reads setup -90.8 ps (ports) and
  hold -11.9 ps (``scan_out[0]`` against the layout margin, and L2 inputs
  at FF by up to 3.2 ps); flat functional setup fails by 49.9 ps at SS, on
  paths from the last request stage of a spine lane, which no placement
  region holds, to the egress head at the spine's end, and from an ingress
  FIFO's read select to the first response stage, each carried by two or
  three slew buffers of 50 to 70 ps. The handoff read-back was not run on
  rt27.

================================================= =========== ===========
figure (SS unless named)                          rt25        rt27
================================================= =========== ===========
setup WNS, flow's timer                           -79.1 ps    -90.8 ps
hold WNS, flow's timer with the layout margins    +0.6 ps     -11.9 ps
flat functional setup                             +9.9 ps     -49.9 ps
spread at SS, without the derate                  122.1 ps    118.8 ps
special wiring outside the die                    67 shapes   none
================================================= =========== ===========

One row less moved the placement, and with it the long stretches between
the spine's last stages and the ports, by enough to lose the flat margin.
The change is not adopted, since it trades a layout fault that the
hand-off notes list for a timing miss; the outline item stays open until
those stretches are held by placement regions of their own.
