p03: SLVT in a second repair round
==================================

After p02 the slice still missed 709 ps by 120 ps at placement, with ideal
clocks, 5% OCV and 25 ps of uncertainty at SS. Its worst paths ran from the
fitter's anchor select into the coefficient step, through the decoder's
prediction adders and from the fitter's phase and residual selects into the
lanes. An experiment that let repair use SLVT freely ended at -26 ps with
21% SLVT, under the 28% cap.

The flow now repairs setup twice (commit 6a8f6dd): first with LVT and RVT
only, then with SLVT allowed, after which ``limit_slvt`` would swap the SLVT
cells with the most slack back to LVT if the share passed 28%. A test run
with the cap at 10% swapped 9,444 cells back and ended at -40 ps, so the cap
works when it binds. At 28% it did not bind:

.. code-block:: text

   flow: SLVT in 19519 of 100759 cells (19.4%), cap 28%
   worst slack max -5.94
   tns max -21.47

=================== ============ ============
figure              p02          p03
=================== ============ ============
WNS                 -119.8 ps    -5.9 ps
TNS                 -94.5 ns     -21.5 ps
failing endpoints   1,725        10
SLVT share          0%           19.4%
utilization         66.29%       66.05%
=================== ============ ============

The ten failing endpoints are all inside two units:

============================================== ============================================ ========
start                                          end                                          slack
============================================== ============================================ ========
``u_fitter.u_anchor.anchor_y[2]``              ``u_fitter.u_coef.z0[22]``                   -5.9 ps
``u_fill.u_decoder.beat[2]``                   ``u_fill.u_decoder.predict_sum[106]``        -4.3 ps
``u_fill.u_decoder.beat[1]``                   ``u_fill.u_decoder.predict_sum[204]``        -3.4 ps
``u_fitter.u_anchor.anchor_y[0]``              ``u_fitter.u_coef.z0[23]``                   -2.5 ps
``u_fill.u_decoder.beat[1]``                   ``u_fill.u_decoder.predict_sum[222]``        -1.5 ps
``u_fill.u_decoder.predict_carry[168]``        ``u_fill.u_decoder.beat_data[191]``          -1.3 ps
``u_fitter.u_anchor.anchor_y[2]``              ``u_fitter.u_coef.z0[18]``                   -0.8 ps
``u_fill.u_decoder.predict_sum[192]``          ``u_fill.u_decoder.beat_data[215]``          -0.6 ps
``u_fitter.u_anchor.anchor_y[0]``              ``u_fitter.u_coef.z0[15]``                   -0.5 ps
``u_fitter.u_anchor.anchor_y[2]``              ``u_fitter.u_coef.z0[21]``                   -0.5 ps
============================================== ============================================ ========

727 endpoints lie within 30 ps of failing, which the clock tree's skew and
real wires will take: 346 inside the decoder, 175 from the fitter's phase and
residual selects into the lanes and 69 from the anchor select into the
coefficient step. The clock tree, hold repair and routing were not run, and
the hold figure is that of ideal clocks. The 24% growth of the floorplan was
already used up at placement (66.05% against 66% planned), before the tree
and the hold buffers.
