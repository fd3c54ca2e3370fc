rt34: the shift mode's scan clock balanced, hold repaired in both modes on the extracted wires
================================================================================================

The layout r09 and rt33 (the run record of rt33) repaired the ports' setup but
made hold worse in both modes and at every corner: the ECO stage repaired
hold in the functional mode alone, put no delay where one net fed ends that
missed hold and ends that missed setup, and padded the 600 ps output hold
margin that stood in for the shift mode's early reference-domain clock at
both corners, so that ``pll_ctrl_ready`` missed its shift-mode output
setup by 611.4 ps. The top was laid out again on r09 (commit 7ad1628), on
a new machine from an empty build folder; the slice's own flow did not
change, and its rebuilt layout gave the same views, so the top's synthesis
did not change either.

Changes
-------

* Top clock tree stage: after the partner and slice branches, a probe clock
  on ``scan_clk`` with ``scan_mode`` at 1 measures at SS the mean arrival of
  the top's registers and that of the reference-domain registers, which
  take ``scan_clk`` through the reference clock mux's short branch. The
  stage pads that branch, ahead of the mux's scan input, with BUFx4 cells
  until the two meet, the first round with half of the estimate and later
  rounds at the delay that the earlier pads gave.
* Top constraints: the layout stages read the functional constraints; the
  layout constraints' 600 ps output hold margin at ``pll_ctrl_rsp_*``,
  ``pll_ctrl_ready`` and ``scan_out[0]`` is removed with its file.
* ECO stage, top: the shift-mode constraints are read as a second mode,
  timed at SS and FF beside the functional mode, so that the hold repair on
  the extracted wires sees both. The wires are extracted before the
  constraints are read (below), and after the repair each end still under
  the hold margin gets HB1 delay cells at its own pin, one at a time, while
  its setup keeps the routing margin of 5 ps, or -45 ps on a path from an
  input port.

Shift-mode balance
------------------

In the tree stage (flow's timer, SS, placement wires):

========= ====================== ========================== =======
round     registers, mean        reference domain, mean     pads
========= ====================== ========================== =======
0         784.4 ps               121.2 ps                   18
1         784.9 ps               499.3 ps                   13
2         785.8 ps               771.6 ps                   1
3         785.5 ps               793.1 ps                   0
========= ====================== ========================== =======

An earlier try on the previous machine (rt34t1, not kept) added the whole
estimate in round 0, 36 pads, and overshot to 874.9 ps against 785.6 ps;
its build was lost with that machine.

Trials
------

Each trial is the top's layout from the tree stage on (about twelve
minutes at eight threads) and the routed-top check's script
(``make timing-routed-top``), its four runs side by side at three threads.

rt34a1 (not kept) read the constraints before the extraction, as every
stage had. The functional constraints' port budgets count from the
register nearest the mean clock arrival, which ``at_mean_arrival`` picks
when the constraints are read, and without the routed wires it picked one
whose early arrival at FF came 16 ps after that of the register nearest
the routed mean (498.2 ps against 482.2 ps). The ECO stage then saw 16 ps
more hold at the inputs than the routed timing gave: +5.4 ps against
-10.8 ps at ``u_switch.u_response.ingress[4].u_ingress.slot_one[92]``,
behind ``l2p4_rsp_data[92]`` and an HB2 cell. rt34 reads the extracted
wires first.

============================================ ================ ================ ================
figure                                       rt33             rt34a1           rt34
============================================ ================ ================ ================
ECO stage before, setup WNS / TNS            -40.3 ps /       -60.7 ps /       -42.7 ps /
                                             not read         -5.0 ns          -1.1 ns
ECO stage before, hold WNS (both modes)      not read         -66.3 ps         -79.9 ps
ECO stage after, setup WNS / TNS             not read         -61.5 ps /       -49.2 ps /
                                                              -16.0 ns         -26.8 ns
ECO stage after, hold WNS                    not read         -2.3 ps          -5.3 ps
hold repair, cells inserted                  not read         25,561           25,660
delay cells at the ends' pins                none             291              552
routed-top check, functional setup at SS     -30.0 ps,        -43.7 ps,        -48.9 ps,
                                             -12.1 ns         -4.1 ns          -26.5 ns
routed-top check, functional hold at SS      -29.9 ps         -2.1 ps          met (+12.8 ps)
routed-top check, functional hold at FF      -25.0 ps, 14     -10.8 ps, 487    -2.7 ps, 2
                                             ends             ends             ends, -4.0 ps
routed-top check, shift hold at SS           -1.4 ps          -3.0 ps          met (+17.9 ps)
routed-top check, shift hold at FF           -17.9 ps,        -13.2 ps,        -2.7 ps,
                                             -372.0 ps        -520.2 ps        -3.3 ps
routed-top check, shift setup at SS          -611.4 ps        met (+20.9 ps)   met (+20.9 ps)
============================================ ================ ================ ================

The ECO stage's hold figure after the repair is the worst of both modes;
-5.3 ps on rt34 lies at ``clk_out_east``, a partner clock output, which
the stage does not pad. Its "before" figures on rt33 were read in the
functional mode alone and are not comparable.

What the delay cells cost
-------------------------

Of the 81 ends that rt34's stage left under the 5 ps margin (all but
``clk_out_east`` with positive hold), most are ingress registers behind
L2 response inputs whose setup at SS already lay between -10 and -40 ps,
where one more HB1 would pass the -45 ps floor. The 552 HB1 cells of the
padding took the functional setup TNS from -1.1 ns to -26.8 ns in the
flow's timer (routed-top check -26.5 ns over 1,289 endpoints, against
-12.1 ns on rt33 and -77.2 ns on rt30; the release's flow read -84.5 ns on
rt25): an HB1 is some 40 ps at SS, and most padded ends needed only a few
picoseconds at FF. A graded padding, from a buffer up to an HB1, was not
tried, for want of time before the sign-off run; the routed-top
check's two functional ends at FF (-2.7 ps) lie at ends that the flow's
timer saw with at least the 5 ps margin, so the flow's timer and the
check still differ by some 8 ps at single L2 inputs after the re-routing
of the ECO stage's own cells.

Sign-off of rt34 is run so14 (the run record of so14).
