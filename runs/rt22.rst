rt22: per-group port gates, default-width trunk
===============================================

Run rt22 is the top of commit aae7630 (flow and RTL as committed there),
built on the routed slice r04's views in eight threads. It differs from
rt20 in two things: the port-facing FIFOs and port buffers have a clock
gate for each 16 bits, and the trunk and branches route at the default
width.

================================================ =========== ===========
figure (flow's timer at SS unless named)          rt20        rt22
================================================ =========== ===========
setup WNS after the ECO stage                     -148.7 ps   -141.2 ps
setup TNS                                         -387.8 ns   -442.9 ns
hold WNS                                          -0.7 ps     -0.05 ps
slice pins at the tree stage, placement wires     -           449-523 ps
top registers' mean after padding                 -           about 808 ps
================================================ =========== ===========

Hold at the ports is met without long delay chains. Setup is not: the
register tree was padded to about 808 ps, far past the 650 ps budget,
because the slice pins are aimed 30 ps after the west and east partner
clock outputs (the latest branches, which run from the trunk's end to the
die's edges) and the registers one slice insertion after the slice pins.
The failing endpoints were not classified before the build folder was lost
with the machine; the run is rebuilt from this commit and classified in
the next record.
