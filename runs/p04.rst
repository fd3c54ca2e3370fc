p04: placement of the pipelined decoder
=======================================

The RTL at commit 64aa6c9 pipelines the fill decoder and the gather pick and
tracks write completions per L2 port. It also gave the slice a new input,
``interleave[1:0]``, which run p04 placed with the reset pins and budgeted
like the switch inputs (commit ea489c7). An earlier try on the same RTL,
before the new pins had a group, failed the floorplan check:

.. code-block:: text

   check: pin sides FAILED (908 pins, misplaced: {interleave[0]} {interleave[1]})

Synthesis (run s03) gave 90,760 cells, 24,652 of them registers, and
12,700 um2 of standard cells, so the core grew to 189.5 x 189.3 um at the
same 66%. Placement met 709 ps with ideal clocks:

.. code-block:: text

   flow: SLVT in 12561 of 107280 cells (11.7%), cap 28%
   worst slack max 6.39
   tns max 0.00

=================== ============ ============
figure              p03          p04
=================== ============ ============
cells (synthesis)   84,764       90,760
core                185.8 um     189.5 um
WNS                 -5.9 ps      +6.4 ps
TNS                 -21.5 ps     0
SLVT share          19.4%        11.7%
utilization         66.05%       65.85%
=================== ============ ============

The decoder no longer limits: 217 endpoints lie within 30 ps of failing, and
all but 20 are in the fitter, from the phase and residual selects into the
lanes (125), from the anchor select into the coefficient step (48) and from
the coefficients into the lanes (23). The floorplan check and sign-off's
early checks passed on this DEF. The clock tree, hold repair and routing were
not run.
