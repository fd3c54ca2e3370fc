r05 to r07 and rt28 to rt30: the fill path's admission limit laid out
=====================================================================

The fill path now accepts a request only while the fill staging can hold
every fill ahead of it, so that an eviction or a configuration packet no
longer waits on ``rop_fill_ready`` (commit 334f442). Both levels were laid
out again from that RTL on this machine at eight threads, and judged with
the flow's timer on the extracted databases, ``make flat-top``, ``make
clock-outputs-top``, ``make targets-top`` and ``make sources-top``.

* r05 (commit 08b8c98) sized the slice's core from the new cell area as
  before. The core came out 188.136 x 187.920 um, 0.16 um narrower and
  0.27 um lower than r04's, and the pin placer spread 886 of the 909 signal
  pins anew. The top built on it, rt28, left 360 router violations after
  detailed routing and 120 faults at extraction, where slice 0's ROP pins
  no longer met the top's wires, and stopped at the ECO stage.
* r06 froze the core at r04's 188.298 x 188.190 um. Its pins still moved,
  and its top, rt29, routed clean but missed setup by 166.1 ps at a ROP
  input (``rop6_fill_ready``), with the ports' external delays counted from
  831.0 ps of register clock against rt30's 771.7 ps.
* r07 (commit 6835acb) also places the pins from a map of r04's LEF
  (``flow/zc_slice/pins.txt``, written by ``scripts/freeze_pins.py``). Its
  LEF has every pin where r04 had it. rt30 is the top built on r07. The
  floorplan stops on a map that leaves a pin out (seen with 899 of the 909
  pins) and on cells that need more than a point away from 66% of the
  frozen core (seen at 186.03 um square: 67.25%).

================================================ ============ ============
figure (flow's timer at SS unless named)         rt25 (r04)   rt30 (r07)
================================================ ============ ============
slice setup / hold WNS after the ECO stage       +9.9 / +7.8  +7.9 / +5.9
top setup WNS after the final stage              -79.1 ps     -131.2 ps
top setup TNS                                    -84.5 ns     -65.0 ns
top hold WNS (with the layout margins)           +0.6 ps      -1.8 ps
flat functional setup at SS                      +9.9 ps      +7.6 ps
flat hold at SS and FF, both modes               +18.2, +7.9  +20.4, +5.9
core clock insertion at SS, without the derate   691.5-813.6  676.3-811.4
spread at SS / FF, without the derate            122.1/70.3   135.1/81.4
registers' mean arrival at SS                    738.4 ps     724.5 ps
partner outputs within their window, SS and FF   yes          yes
feed points, channels, layers, PLL keep-out      pass         pass
================================================ ============ ============

The top's worst setup paths are the ROP inputs into the slices
(``rop*_ev_valid``, ``rop*_fill_ready``). The slice's timing views give these
pins a longer hold requirement than r04's did, and the top's hold repair
fills it with delay cells that setup then pays at SS:

=========================== ============ ============ ============ ============
slice pin, requirement      r04 SS       r07 SS       r04 FF       r07 FF
=========================== ============ ============ ============ ============
``rop_ev_valid`` hold       82 ps        129 ps       79 ps        103 ps
``rop_ev_valid`` setup      129 ps       104 ps       71 ps        20 ps
``rop_fill_ready`` hold     124 ps       136 ps       98 ps        108 ps
``rop_fill_ready`` setup    96 ps        108 ps       27 ps        25 ps
=========================== ============ ============ ============ ============

(first entry of each rising-edge table, at the least input slew.) On
rop4_ev_valid, four delay cells add 174 ps at SS, and the path misses by
131.2 ps:

.. code-block:: text

   285.0 1056.7 v input external delay
    54.0 1111.5 v hold123212/Y (HB2xp67_ASAP7_75t_R)
    20.1 1131.6 v input39695/Y (BUFx3_ASAP7_75t_SL)
    77.8 1209.4 v hold94523/Y (HB3xp67_ASAP7_75t_R)
    22.2 1231.6 v hold94524/Y (BUFx3_ASAP7_75t_SL)
   -77.3 1100.5   library setup time
  -131.2   slack (VIOLATED)

The fewer endpoints behind the TNS (-65.0 ns against -84.5 ns) come from
the top's register tree, whose mean fell by 14 ps. The flat functional
margin stays thin (+7.6 ps), and the spread at SS grew by 13 ps, which the
tree builder moves from run to run.

Not done: the slice's hold requirement at the ROP inputs was not bounded
in the slice's flow, which is where the top's setup is lost.
