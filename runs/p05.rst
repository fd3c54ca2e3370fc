p05: slice placement with the restructured fitter
=================================================

The fitter's coefficient step and lane broadcast were shortened (commit
41a16d0), and synthesis now infers clock gates for enabled register groups
(commit 478205b). The slice was synthesized and placed again at 709 ps, with
scan flops, clock gates, 5% OCV and 25 ps of setup uncertainty at SS and
ideal clocks.

.. code-block:: text

   timing check: setup slack ok (WNS 25.57 ps, TNS 0.00 ps)
   flow: SLVT in 301 of 97007 cells (0.3%), cap 28%
   check: utilization ok (planned 66.08% against 66%, placed 65.05%, sizing record matches the core)
   Verdict: EQUIVALENT (exit 0)

=================== ============ ============
figure              p04          p05
=================== ============ ============
WNS                 +6.4 ps      +25.6 ps
TNS                 0            0
cells after place   107,280      100,228
cell area           15,987 um2   15,408 um2
SLVT share          11.7%        0.3%
=================== ============ ============

Both the synthesized and the placed netlists were proved equal to the RTL
with ``scan_en`` held at 0. The clock tree, hold repair and routing were not
run, so the margin must still cover the tree's skew.
