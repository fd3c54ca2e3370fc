rt23: pads aimed on the routed offsets, hold repaired on extracted wires
========================================================================

Run rt23 is the top of the commit that adds this record, built on this
machine at eight threads on the routed slice (layout identical to r04: the
slice's stages were rebuilt from the same inputs and gave the same
databases). Before it, run rt22 was built again on this machine from
commit aae7630's flow and gave its figures to the last digit (setup
-141.18 ps, hold -0.05 ps, TNS -442.9 ns).

Causes found on rt22
--------------------

Read from rt22's routed, extracted database with the flow's timer at SS and
FF (path and arrival reports of scripts that are not committed):

* The global-route stage's estimate put the top registers' mean clock
  arrival at 951.4 ps (SS) and 695.9 ps (FF); extracted, it is 837.5 and
  591.4 ps. That stage repaired hold on the estimate and padded every slice
  output into a switch register and every L2 response input with about
  100 ps (FF) of delay cells that the routed top did not need: between
  ``u_slice_6/sw_wr_data[58]`` and its ingress register five HB cells,
  540 ps at SS; between ``l2p4_rsp_data[5]`` and its ingress register four,
  290 ps at SS, with 61 ps of hold slack left at FF. These cells made the
  setup paths fail.
* The pads were aimed on placement wires. Extracted, the top registers came
  29.0 ps later than that estimate, the slice pins 31.2 to 34.0 ps earlier
  and the partner outputs 7.5 to 14.4 ps earlier, so the top's registers sat
  some 70 ps after the slices' own, and the ROP inputs (into the slices)
  missed setup by 142 ps while their hold-padded outputs missed by 93 ps.

Changes
-------

* The top repairs hold on the ECO stage's extracted wires, not at global
  route (``route(hold_stage)``); the slice's flow is unchanged.
* The tree stage aims its pads on the placement estimate corrected by the
  offsets above (``clock(routed_*)``), and the partner outputs run ahead of their
  slice pins by 10 ps in place of 20.

Figures
-------

================================================= =========== ===========
figure (flow's timer at SS unless named)          rt22        rt23
================================================= =========== ===========
setup WNS after the final stage                   -141.2 ps   -96.2 ps
setup TNS                                         -442.9 ns   -117.2 ns
hold WNS (with the layout margins)                -0.05 ps    -16.8 ps
hold cells added by the ECO stage                 28          12,999
top registers' mean arrival, extracted            837.5 ps    739.1 ps
slice pins, extracted                             527.7-545.4 542.8-561.1
flat functional setup at SS (make flat-top)       not run     -53.5 ps
flat hold, SS and FF, both modes                  not run     +13.2, +7.9
core clock insertion at SS, without the derate    not run     691.8-816.2
spread at SS / FF, without the derate             not run     124.4/76.0
partner outputs (make clock-outputs-top)          not run     all within
================================================= =========== ===========

The one hold miss is ``scan_out[0]`` at FF (-16.8 ps), against the layout
margin of 600 ps that the shift mode's reference-domain outputs carry;
sign-off and flat timing read the functional constraints without it. The
extracted register mean came 36 ps under its aim, since the tree builder
builds the register tree anew in each run; the offsets are not stable to
better than some 30 ps.

Setup misses left, by class (worst, endpoints among the first 3,000): ROP
inputs into the slices (``rop_fill_ready`` -104.3 ps, ``rop_ev_valid``
-81.8, ``rop_ev_data`` -52.9 with 1,636 endpoints); L2 ready inputs into
the egress buffers' gate enables (-90.5); L2 response inputs into the
ingress FIFOs (-58.9); ingress FIFO occupancy through the read mux to the
first spine stage (-53.5, also the flat functional miss: three slew
buffers of some 65 ps each carry the select's output from the ingress at
the die's edge to the spine); a spine FIFO's read select to the egress
head (-49.9).
