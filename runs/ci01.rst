ci01: the strengthened CI checks on the rt25 flow
=================================================

The checks of commit 4ad06e6 were run on a copy of a build of the committed
flow, on this machine at eight threads. The build reproduces rt25: the
placement check reads the same -401.8 ps and flat timing the same
insertion without the derate (691.5 to 813.6 ps at SS). Three checks were
new or changed:

* ``make eq-routed-slice`` and ``make eq-routed-top`` prove each level's
  routed netlist (``final.v``) equal to the RTL. Before, CI proved only the
  slice's synthesized and placed netlists, which come ahead of the clock
  tree stage's restitch and of the repairs of routing and the ECO stage, and
  nothing at the top.
* ``make timing-routed-top`` times the routed top with its ports, the
  slices as their timing views, at SS and FF in both modes. Before, flat
  timing left every port out and nothing else timed the routed top in CI.
* Flat timing judges the core clock's insertion and spread with the
  constraints' 5% OCV derate, the spread less the common-path credit of
  the latest and the earliest sink. Before, it removed the derate first.

Every check that judges a figure now passes a listed miss only within the
bound that its pending row gives (``>= -79.2 ps``, ``<= 854.3 ps``), and
the placement check no longer passes its setup slack on the key alone.

Results
-------

Both routed netlists were proved equal to the RTL (exit code 0): the slice
in 27 s with its reference, the top in 16 s with its nine boxes compared at
their pins. The timing checks printed:

.. code-block:: text

   routed timing: func setup at SS FAILED (WNS -79.2 ps at u_switch.u_response.ingress[7].u_ingress.slot_one[140]$_DFF_P_/D, 3076 endpoints below 0, TNS -85395.9 ps)
   routed timing: func hold at FF FAILED (WNS -0.9 ps at u_switch.u_response.ingress[0].u_ingress.slot_one[24]$_DFF_P_/D, 16 endpoints below 0, TNS -5.9 ps)
   routed timing: shift hold at SS FAILED (WNS -9.8 ps at u_slice_2/rop_ev_tile[12], 7 endpoints below 0, TNS -49.8 ps)
   routed timing: shift hold at FF FAILED (WNS -12.2 ps at u_switch.u_response.ingress[2].u_ingress.write_slot$_DFFE_PP_/D, 83 endpoints below 0, TNS -259.9 ps)
   flat timing: latest sink u_slice_5/u_fitter.g_tile[0].u_tile.g_word[2].value[135]$_DFF_P_/CLK, earliest u_switch.u_read.ingress[3].u_ingress.local_reset_n$_DFF_P_/CLK, last shared pin clock_trunk_553930/Y, credit 41.9 ps, spread 155.5 ps
   flat timing: without the derate, 691.5 to 813.6 ps (spread 122.1 ps)

These lines are from the runs before the pending rows were written. With
the rows in place every miss prints ``OPEN`` and each step passes.

=============================================== ============== ==============
figure                                          SS             FF
=============================================== ============== ==============
routed top, functional setup WNS                -79.2 ps       +17.9 ps (not
                                                                judged)
routed top, functional hold WNS                 +16.8 ps       -0.9 ps
routed top, shift setup WNS                     +16.8 ps       +17.9 ps (not
                                                                judged)
routed top, shift hold WNS                      -9.8 ps        -12.2 ps
core clock insertion, with the derate           656.9 to       463.9 to
                                                854.3 ps       586.5 ps
core clock insertion, without the derate        691.5 to       488.3 to
                                                813.6 ps       558.6 ps
spread with the derate, less the credit         155.5 ps       93.0 ps
                                                (41.9 ps)      (29.6 ps)
spread without the derate                       122.1 ps       70.3 ps
slice clock, latest register (project check)    229.4 ps       -
=============================================== ============== ==============

The routed top's setup misses are those that sign-off found on rt25 (the
pending row ``zc_top:slack:setup/func/SS``), worst at ``l2p7_rsp_tag[6]``
as there, and ``scan_out[0]`` reads -78.9 ps. The check reads the flow's
parasitics, not sign-off's own extraction, so its figures differ from
sign-off's: setup -79.2 ps against -84.8 ps, functional hold at FF -0.9 ps
against -4.7 ps, and shift hold at FF -12.2 ps against -7.5 ps. It also finds hold misses at SS in the shift mode at seven ROP inputs
into the slices, which sign-off's row does not give. There the mean arrival
of ``scan_clk`` at the registers, which the input delays count from, comes
64.6 ps after ``u_slice_2``'s clock pin, against 91.2 ps for ``core_clk``
in the functional mode, and the slice view asks 99.9 ps of hold.

Step times
----------

================================ ============
step                             time
================================ ============
``eq-routed-slice``              27 s
``eq-routed-top``                16 s
``timing-routed-top``            8.5 min
``flat-top``, four sessions      about 100 s
================================ ============

The new steps add about 9 minutes to CI, whose last run took 76 of its
180 minutes.

Failing on bad inputs
---------------------

Each check that judges a figure was run once with a copy of the pending
list whose bound was 0.1 ps tighter than its figure (``CHECK_PENDING``),
and failed. A bound that does not read (``<= 229.4ms``) failed the clock
check as well:

.. code-block:: text

   timing check: setup slack FAILED, worse than the listed bound >= -401.7 ps of zc_top_place_wns (WNS -401.8 ps, TNS -720482.7 ps)
   clock check: latency FAILED, worse than the listed bound <= 229.3 ps of zc_slice_clock_latency (min 181.8, max 229.4, mean 203.1 ps over 24732 registers, budget 200 ps)
   pending: FAILED, the bound of zc_slice_clock_latency in build/scratch/bad/latency_unread.pending does not read as '>= N ps' or '<= N ps'
   flat timing: insertion at SS FAILED, worse than the listed bound <= 854.2 ps of zc_flat_insertion_SS (latest late arrival 854.3 ps after u_pll/clk_out, 813.6 ps without the derate, limit 650 ps)
   flat timing: spread at SS FAILED, worse than the listed bound <= 155.4 ps of zc_flat_spread_SS (155.5 ps late against early with 41.9 ps of common-path credit, 122.1 ps without the derate, limit 120 ps)
   routed timing: func setup at SS FAILED, worse than the listed bound >= -79.1 ps of zc_top_routed_func_SS_setup (WNS -79.2 ps at u_switch.u_response.ingress[7].u_ingress.slot_one[140]$_DFF_P_/D, 3076 endpoints below 0, TNS -85395.9 ps)
   routed timing: func setup TNS at SS FAILED, worse than the listed bound >= -85395.8 ps of zc_top_routed_func_SS_setup_tns (TNS -85395.9 ps over 3076 endpoints)

Each proof was run once on a copy of its routed netlist with one
``AND2x2_ASAP7_75t_R`` made an ``OR2x2_ASAP7_75t_R``. The top's proof found
the difference in 96 s (exit code 1). The slice's used up its budget at
533 s and gave no answer (exit code 2), which fails the step as well.

Not checked
-----------

The equivalence proofs cover the functional mode with ``scan_en`` at 0.
The scan chains of the routed netlists are traced by the scan flush, not
proved. The top's proof does not judge glitches or crossings. The spread is
taken between the latest and the earliest sink, with the credit of that
pair. A pair that shares less of the tree could give a larger figure.
