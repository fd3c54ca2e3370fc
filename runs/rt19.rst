rt15 to rt19: V6 cut pitch, partner clock advance, port buffers kept
====================================================================

Sign-off runs so06 and so07 of rt12 left three items that the layout can
settle without touching timing closure: V6 cuts 34 nm apart in the core
grid's stacks from the M2 rails to the M7 straps (DRC, 179,411 markers in
so06), the partner clock outputs 4 to 7 ps outside their window, and
``l2p0_rd_ready`` left bare by the global-route stage's setup repair. The
runs below were made from a separate checkout with its own build folder,
on the routed slice r04's views, at eight threads under the lowest CPU
priority beside sign-off run so07.

rt15 (commit c763f97 with three changes) gives the core grid's M2-to-M7
connection ``-cut_pitch 0.078``, sets ``clock(partner_lead)`` to 20 ps, and
adds the port buffer step of the global-route and ECO stages. rt16 and rt17
tried two options of the tree builder on top of it, and were dropped; rt18
and rt19 fixed two faults in the partner outputs' padding. rt19 is what
commits 226f20c, b713ec1 and f0d14f2 build.

================================================ =========== =========== =========== ===========
figure (flow's timer at SS unless named)          rt12        rt15        rt16        rt17
================================================ =========== =========== =========== ===========
change against the run before                     (base)      see above   gate copy   useful skew
detailed route violations after the ECO stage     0           0           0           0
final setup WNS                                   -69.9 ps    -67.5 ps    -104.8 ps   -85.9 ps
final setup TNS                                   -36.59 ns   -33.06 ns   -53.96 ns   -63.31 ns
final hold WNS                                    -20.6 ps    -20.7 ps    -23.4 ps    -25.2 ps
tree latency, registers (builder's report)        (not read)  (not read)  602 - 626   651 - 691
================================================ =========== =========== =========== ===========

- rt16, ``-clone_clock_gates`` in place of ``-no_gate_clones``: the tree
  builder made 2,482 copies of the 300 clock gates, and each gate enable
  then drove up to a dozen copies; the gates still came 134.1 ps ahead of
  their last register (CTS-0927), and the enables missed setup by more.
- rt17, ``-useful_skew 70``: the register tree came 50 to 65 ps later and
  the skew rose to 39.2 ps; setup and TNS were worse.

rt18 added an allowance for the pad tolerance to the slice pins' aim (the
slice columns may stay up to 10 ps short of it); it was stopped after the
tree stage, whose log showed a pad added to ``clk_out_west`` and
``clk_out_east`` for 11.6 ps short, which left them 10 ps ahead of their
slice pins in place of 20. rt19 gives partner outputs only whole pads that
keep them at or ahead of their aim.

rt19
----

Tree stage (placement wires): slice pins at 488.5 to 492.4 ps, registers at
700.1 ps on average, ``clk_out_north`` and ``clk_out_south`` 17 ps and
``clk_out_west`` and ``clk_out_east`` 32 ps ahead of their slice pins. The
project's checks on the routed top, run by hand in the separate build with
the same scripts that ``make clock-outputs-top``, ``make flat-top``, ``make
targets-top``, ``make scan-top`` and ``make xreset-top`` run:

.. code-block:: text

   clock outputs: slice clock pins at 528.5 ps on average (8 pins, spread 13.6 ps), 204.9 ps ahead of the registers
   clk_out_east         524.4     -4.1    209.0      26.4      36.1  ok
   clk_out_north        525.2     -3.3    208.2      22.0      41.4  ok
   clk_out_south        520.0     -8.6    213.4      28.3      36.4  ok
   clk_out_west         528.9     +0.4    204.5      26.4      36.1  ok
   clock outputs: all within 50.0 ps of the slice clock pins at SS
   (FF: all four within, margins 16.3 to 29.4 ps)
   flat timing: func at SS, setup WNS -59.4 ps, hold WNS 14.6 ps
   flat timing: func at FF, setup WNS 255.0 ps, hold WNS 7.0 ps
   flat timing: shift at SS, setup WNS 1379.1 ps, hold WNS 14.6 ps
   flat timing: shift at FF, setup WNS 1635.8 ps, hold WNS 7.0 ps
   flat timing: core_clk insertion from u_pll/clk_out at SS, 657.0 to 829.3 ps (spread 172.3 ps)
   flat timing: core_clk insertion from u_pll/clk_out at FF, 454.6 to 581.6 ps (spread 127.0 ps)
   targets: SLVT share ok (5267 of 164305 cells, 3.2%, limit 28%)
   targets: all passed or listed (0 listed)
   scan: PASS 8 chains
   xreset: PASS every control output known from the last core reset cycle to 320 core cycles after it

================================================ ===========
figure (flow's timer at SS unless named)          rt19
================================================ ===========
detailed route violations after the ECO stage     0
final setup WNS                                   -65.7 ps
final setup TNS                                   -56.22 ns
final hold WNS                                    -22.7 ps
ports restored by the port buffer step            0 and 0
ports meeting logic directly (DEF of final)       scan_mode only
design area, utilization                          321,399 um2, 66%
================================================ ===========

Flat functional setup at SS misses by 59.4 ps (rt15: 43.2 ps; rt12 met it
by 9.9 ps). The worst path runs from a spine FIFO's read-slot register
through its select's buffer tree to the egress head registers; the launch
clock comes 89 ps after the capture clock, of which the common-path credit
gives back 78.5 ps. rt15 and rt19 differ from rt12 in the grid's via stacks
and the tree's padding aims, and the top's placement and repair move by
tens of picoseconds between such runs (runs rt07 and rt08 in runs.csv); the
miss is listed as ``zc_flat_func_SS_setup``.

The port buffer step did not act in rt15 or rt19: no repair left a port
bare, and ``l2p0_rd_ready`` has its buffer in both.

The V6 spacing was probed outside the project's checks: a short KLayout
deck of the kit's V4 to V6 spacing and M4 to M6 tip-to-tip rules, run over
each whole routed GDS in hierarchical mode (a marker inside a via cell
counts once), found 7 V6.S.1-2-3 markers on rt12 and none on rt15 or rt19;
it found M4.S.3 and M4.S.4 markers on all three (504 and 388 on rt12, 545
and 425 on rt15, 559 and 433 on rt19), which so06's DRC did not report.
Sign-off has not run on rt19.

The slice's stage scripts changed too (the port buffer step), so the slice
was rebuilt from synthesis in the same separate build, at commit f0d14f2:
its ``final.def``, LEF and SS, TT and FF Liberty views came out identical
to r04's byte for byte, and its GDS identical in geometry (KLayout's layout
comparison; the files differ in their time stamps). The step restored no
port in the slice either, and sign-off run so05 stands for the slice that
the current commit builds.

.. image:: zc_top_route.png
