rt02 to rt05: routing the top's spine
=====================================

Run rt01 overflowed at the spine's east end. Each run here placed the top
and routed it globally once with the overflow accepted (placement timing at
SS with ideal clocks, routing on M2 to M7 with a quarter of each layer kept
free). The router's own judgement is quoted: a figure "over 115%" is its
estimate of tracks that detailed routing cannot fill.

A count of the nets across every vertical cut of the rt03 placement showed
about 2,800 nets everywhere along the spine, as the plan expects, with
500 to 700 more beside each group of slice switch pins, and 6,956 at the
inner edge of the west port region against 2,994 ten microns further in.
The port regions' flops stood against that edge, next to the links, and
their gates spilled out beyond it.

========== ================================================ ========== =================== =========================
run        change                                           setup WNS  overflow             tightest place
========== ================================================ ========== =================== =========================
rt01       spine 95 um, port regions 60 um                  +6.9 ps    233,857 over 115%   546% at (798, 288)
rt02       east column 45 um, port regions with column      -8.0 ps    145,984 over 115%   722% at (57, 190)
           boxes
rt03       spine 130 um, port regions 90 um, slice-side     -7.7 ps    37,642 over 115%    258% at (840, 119)
           boxes as wide as their pins
rt04       spine 150 um, port regions 120 um, density 0.4   -4.6 ps    69,158 over 115%    334% at (840, 106)
rt05a      port regions in the columns alone                +6.8 ps    43,057 over 115%    515% at (46, 343)
rt05b      no port regions                                  +17.5 ps   none over 115%
========== ================================================ ========== =================== =========================

rt03 was also routed with a layer adjustment of 0.15 above M2 (0.4 on M2)
in place of 0.25; the overflow moved only from 37,642 to 36,675 tracks, so
the adjustment stays. In rt05b the router reports:

.. code-block:: text

   [INFO GRT-9010] 11412 gcell edges exceed the adjusted capacity by 12608 tracks; all have free tracks.

Its remaining crowding lies at the west end of the spine between 100 and
300 um, where the port logic now spreads, and beside the slices' response
pins. The rt05b settings are kept: spine 150 um, 45 um columns at both
ends, L2 pins over 320 um of each edge, no port regions, placement density
0.4, stage boxes at 0.35 and slice-side boxes 35 um deep. The top's tree
and routing then run on this placement.

Only global routing was run in these probes. Their placements used the
slice views of run r03 (M5 straps every 5.4 um), not those of r04.
