s01: first synthesis of the slice
=================================

The first synthesis of the committed slice RTL (commit 0b36766) at the
planned ``LANES=32`` gave 84,764 cells, 23,334 of them registers, and
11,968 um2 of standard cells (19,597 um2 with the six SRAMs). Run s02, the
same RTL at ``LANES=16``, gave 81,580 cells. Both ran with 8 threads in about
9 s. The synthesis log read:

.. code-block:: text

   [FLOW-040] 84764 cells, 23334 of them registers, area 19597.1; the clock of 709 ps
   is missed by 512 ps, by an estimate of the layout
   [FLOW-046] the latest path runs from u_fitter.phase[0]$_SDFF_PP0_/QN to
   u_fitter.g_lane[21].u_lane.predicted[23]$_DFF_P_/D

========================= ============== ==============
figure                    ``LANES=32``   ``LANES=16``
========================= ============== ==============
cells                     84,764         81,580
registers                 23,334         22,866
standard-cell area        11,968 um2     11,554 um2
estimated miss            512 ps         445 ps
========================= ============== ==============

The count is 2.4 times the plan's 35,000 and above the specification's
70,000, and halving the lanes saves only 3,200 cells. A synthesis that kept
the units apart (not used for the layout) shows where the cells are: the
fitter's own logic 14,700, the 32 lanes 12,700, the four tile registers
12,300, the decoder 10,800, the packer 10,200, the sector buffer 8,100 and
the two fitter slots 6,100. The registers are 2.5 times the plan's 9,400: the
sector buffer holds 4,246, the packer 2,619 and the fitter's slot state
1,618, beside the 6,144 tile-register bits that the plan counted.

The floorplan was sized from this run (185.8 x 185.8 um core against the
plan's 150 x 150). The estimated miss comes from the synthesis tool's layout
model and was not used for anything else.
