Tekapo-ZC release 1.0
=====================

Release 1.0 is commit 538d3a6. It holds the RTL, the testbenches, the
constraints of both modes, the flow of both levels, the sign-off
configurations and the pending list from which the hand-off views are
built (``make handoff``). It is not signed off.

The release's figures come from one ``make signoff`` run (run so10), made
from a clean checkout of that commit with an empty build folder on a
machine of 15 cores and 48 GB. It rebuilt the slice and the top from RTL
to GDS, ran sign-off on the slice and the project's own checks, and then
sign-off on the top, which did not finish (below).

Verdicts
--------

============ ================================================================
level        verdict
============ ================================================================
``zc_slice`` SIGNOFF PASS, 29 checks passed (39 minutes)
``zc_top``   no verdict: the whole run ran out of memory twice, in the
             mutants check's proofs; the other checks were run without it
============ ================================================================

The project's own checks passed, or missed only listed items: flat timing
(setup and hold met in both modes at SS and FF, insertion and the SS spread
open), scan flush of both levels and of three damaged slices, four-state
reset of both levels, the floorplan and layout targets of both levels, the
feed points, the slice's clock check and the partner clock outputs.

At the top, sign-off passed lock, size, design, structure, equiv,
placement, rtl, power, grid, parasitics, corners and macros. It missed
bench (one listed run), coverage (which stops on that run), gatesim (the
same run on both netlists, listed), crossings, slack and electrical. The
ir check read 1.81% on VDD. DRC, routing, LVS, levels, goals and the four
timing audits had not finished when this document was written.

Figures
-------

================================================ ==========================================
figure                                           release run so10 (layout rt25)
================================================ ==========================================
slice setup and hold at sign-off                 +19.6 ps at SS, +7.9 ps at FF
top setup at sign-off, SS                        -84.8 ps at the ports, 3,329 endpoints
top hold at sign-off, FF                         -4.7 ps (shift mode -7.5 ps)
flat timing between registers, functional        +9.9 ps setup at SS, +7.9 ps hold at FF
core clock insertion, both levels, SS            691.5 to 813.6 ps (limit 650 ps)
core clock spread, SS and FF                     122.1 ps and 70.3 ps (limit 120 ps)
partner clock outputs                            all within their window at SS and FF
IR drop, slice and top                           0.409%; VDD 1.81% at the top
================================================ ==========================================

What is open
------------

Every item that the run misses is in the pending list with its figure,
its cause and the attempts made on it. The largest are the ports' timing
budget against the clock's insertion, the insertion itself, the top's IR
drop under the west column's slices, the ``reset_together`` bench run,
the scan chain that ends on a crossing's source, and the top's abstract
and GDS, which reach 27 nm outside the outline.

Not done for this release: the top's mutant figures, the IR sum of both
levels, the Murphi models (not run again), and a whole top run with a
verdict. The hand-off views were read back on the layout of run rt25,
which is the layout that the release builds.
