p01: first placement and the port budgets
=========================================

The first placement of the committed RTL (commit 0b36766) ran with three
settings that were changed before they were committed: ``rst_n`` and
``slice_id`` had the switch ports' input budget of 370 ps, the flow timed
``scan_en`` at 709 ps once its case analysis was lifted, and the port buffers
were the smallest buffer the repair could find.

Repair started at -1,503 ps of WNS with 26,532 failing endpoints, almost all
of them scan enable pins behind the unbuffered ``scan_en`` net, and ended at
-229 ps:

.. code-block:: text

   0 | ... | -1502.622 | -13721331.5 | 26532 | u_fill.u_gather.g_sector\[0\].sector_data\[48\]$_DFF_P_/SE
   final | ... | -222.089 | -318671.9 | 9519 | u_fitter.u_coef.dzdy7\[23\]$_DFFE_PP_/D
   rop_fill_req_ready (output)           374.00  593.50 -219.50 (VIOLATED)
   [INFO RSZ-0027] Inserted 424 HB1xp67_ASAP7_75t_L input buffers.

Three causes were found. ``rst_n`` reaches the ready outputs through logic,
and 370 ps in plus 310 ps out leaves nothing of the 684 ps. The ``scan_en``
setup paths are not real in either mode: the functional mode holds the pin at
0 and the shift mode runs at 10 ns. And the port buffers were HB1xp67 delay
cells.

The fixes were a reset budget of 150 ps, derived in the flow guide from a
last reset stage at the slice's pin, a setup false path from ``scan_en`` in
the flow only (sign-off holds it by case analysis), and BUFx2 as the port
buffer with the HB cells barred until hold repair. Run p02 is the same RTL
with these fixes:

=========================== ============ ============
figure                      p01          p02
=========================== ============ ============
WNS                         -229.3 ps    -119.8 ps
TNS                         -334.3 ns    -94.5 ns
failing endpoints           9,831        1,725
``rst_n`` to ready output   -219.5 ps    met
=========================== ============ ============

Hold, the global route and the clock tree were not run.
