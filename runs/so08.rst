so08: the slice's slack against the routed top's port budgets
===============================================================

The slice's port budgets were read off the routed top of run rt19 with
``make budgets-routed-top``, on the routed slice r04 and its views, and set
in the slice's constraints and sign-off configuration (commit 8ae032a).
Five groups tightened, so the slice's timing was checked against them with
``signoff run signoff/zc_slice.toml --only slack,electrical -j 3`` on the
routed slice r04, unchanged. A first run with the hold side taken at SS
alone gave the same failures, with 849 hold endpoints at FF in place of
883.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1074 s
   FAIL  slack        29 of 36 items passed, 1080 s
     fail output_setup/func/SS: -0.19034 ns (at least 0), u_fill.u_request.room$_SDFF_PP0_/QN to rop_fill_req_ready; 403 of 461 endpoints miss, by 14.82 ns in all
     fail setup/func/SS: -0.083527 ns (at least 0), rop_ev_valid to u_ev_input.beat_count[1]$_SDFFE_PP0P_/D; 155 of 51634 endpoints miss, by 2.588 ns in all
     fail hold/func/SS: -0.009287 ns (at least 0), rop_fill_ready to u_fill.u_staging.rop_fill_valid$_SDFFE_PP0P_/D; 48 of 51634 endpoints miss, by 0.1567 ns in all
     fail output_setup/func/TT: -0.11459 ns (at least 0), u_fill.u_request.room$_SDFF_PP0_/QN to rop_fill_req_ready; 53 of 461 endpoints miss, by 0.5449 ns in all
     fail hold/func/TT: -0.033502 ns (at least 0), rop_ev_data[228] to u_ev_input.entry_data[1][228]$_DFFE_PP_/D; 670 of 51634 endpoints miss, by 10.31 ns in all
     fail output_setup/func/FF: -0.078463 ns (at least 0), u_size_table.sweep_busy$_SDFFE_PP1P_/QN to rop_ev_ready; 3 of 461 endpoints miss, by 0.1583 ns in all
     fail hold/func/FF: -0.051117 ns (at least 0), rop_ev_data[99] to u_ev_input.entry_data[1][99]$_DFFE_PP_/D; 883 of 51634 endpoints miss, by 28.09 ns in all

================================= ======================== ==========================
figure on r04                     so05 (plan's budgets)    so08 (rt19's budgets)
================================= ======================== ==========================
setup WNS at SS, outputs          met                      -190.3 ps, 403 outputs
setup WNS at SS, registers        +19.6 ps                 -83.5 ps, 155 endpoints
hold WNS                          +7.9 ps (FF)             -51.1 ps (FF), 883 endpoints
electrical                        pass                     pass
================================= ======================== ==========================

The output misses come from the top's hold repair. On rt19 it put three
delay cells (216 ps) between ``u_slice_5/rop_fill_data[161]`` and its port
and five (about 360 ps) after ``u_slice_2/sw_wr_addr[8]``, which raise the
ROP and switch output budgets to 565 and 525 ps. A group takes its worst
pin of all eight copies, so ``rop_fill_req_ready``, whose own path at the
top is short, is held to the budget of ``rop_fill_data``. The input setup
miss follows from the ROP input budget of 415 ps, and the hold misses from
the ROP inputs arriving up to 62.4 ps before the slices' mean register
arrival at SS. In the top's own timing of rt19 against the slice views,
1,946 of 3,688 slice output pins and 46 of 3,552 input pins lie on paths
that miss setup, by up to 38.4 and 43.8 ps.

The three slack items stand in the pending list. The slice was then
rebuilt from the new constraints up to placement in a separate build. Its
placement check misses setup by 34.7 ps at the ready outputs (listed as
``zc_slice_place_wns``), and sign-off's early run on that placement passes
``sdc``, ``constrained`` and ``exceptions``, so the constraints meet the new
bars of the configuration. Clock tree, routing and the other checks were
not run on the new constraints.

Decision
--------

The derived budgets are not adopted. The slice's constraints and sign-off
configuration keep the plan's budgets, so r04 and its so05 SIGNOFF PASS
stand for the current commit, and ``zc_slice_budgets_routed`` in the
pending list holds the derived figures. The output figures measure the
top's delay cells behind the slice pins, which is the top's own fault
(hold cells on paths whose setup they spend), so the budgets are read
again from a top layout without them.
