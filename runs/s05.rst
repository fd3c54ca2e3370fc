s05: clock gates in synthesis
=============================

Before this run the slice held every enabled register bit with a
multiplexer in front of its flop. Synthesis now puts an ICGx1_ASAP7_75t_R in
front of each group of eight or more bits that share an enable (commit
b164b7d for the synthesis script, 478205b for the settings). It ties the
test enable (SE) of the gates that it infers low, and the scan swap moves it
to ``scan_en``, so that every flop still shifts:

.. code-block:: text

   Note: [SEQ-011] module zc_slice: 982 clock gates for 7624 bits, of which 0 keep a multiplexer;
   no gate for 367 bits in small sets and 0 with a late or untimed enable
   scan: 982 clock gates moved from a tie to scan_en, 72 already on it
   check: shift enable ok (24731 scan flops and 1054 clock gates, not on scan_en: 0 )

Cells
-----

Both columns are synthesized from the RTL of commit 1036374 (the restructured
fitter), the first from a copy of the flow without the two gate settings:

============ ================== ================== ============ ============
``LANES``    cells without      cells with gates   registers    gates
             gates
============ ================== ================== ============ ============
8            83,933             77,464 (s06)       24,053       982
32           90,917             85,419 (s04)       24,731       982
64           100,013            92,311 (s07)       25,684       984
============ ================== ================== ============ ============

At ``LANES=32`` the standard-cell area drops from 12,846 to 12,539 um2. The
count stays above the plan's 35,000 and the specification's 70,000, though
inside the 105,000 that sign-off's size check allows for the synthesized
netlist. Gating cannot shrink the registers.

A synthesis that kept the units apart (not used for the layout, so its
totals of 104,638 and 95,905 cells are higher than the flat ones) shows
where the gates went:

===================== ========== ========== ============ ===========
unit                  registers  cells      cells with   gates
                                 without    gates        inferred
===================== ========== ========== ============ ===========
packer                2,621      10,083     7,956        324
fitter slots (2)      1,618      5,407      4,486        128
lanes (32)            960        17,558     15,348       0
event input           584        1,933      1,154        72
event queue           762        3,046      2,490        96
write tracker         896        2,899      2,401        96
fill staging          1,153      4,252      2,948        130
fill request          655        2,507      2,195        56
eviction staging      819        1,865      1,581        44
fitter, own logic     885        12,784     12,883       16
decoder               2,057      14,031     14,083       2
sector buffer         4,246      7,109      7,133        0
tile registers (4)    6,144      12,352     12,353       0
others                1,331      8,812      8,894        16
===================== ========== ========== ============ ===========

The tile registers and the sector buffer were gated in the RTL already, and
most of the decoder's registers load every clock, so gating leaves them as they
were. What is left of the count is mostly the inverters behind the QN-only
flops (16,767 in the hierarchical netlist, 6,152 of them in the tile
registers) and OAI22 cells that build compares and selects, not hold
multiplexers. Only about 7,800 of the OAI22 cells of run s03 sat in front of
an enabled flop with its own output fed back.

Placement
---------

The first placement with gates (run p06) was made on the earlier fitter of
commit 478205b, where gating took the slice from 90,760 to 82,152 cells
(run s05). With the setup margin of repair at 0, as before, it ended 9 ps
short, where the same RTL without gates had met 709 ps by 6.4 ps (run p04):

=============================== ============ ============ ============
setup margin of repair          0 ps         20 ps        20 ps
clock gates                     yes          no           yes (p06)
WNS                             -9.0 ps      +21.8 ps     +6.9 ps
TNS                             -60.9 ps     0            0
endpoints within 30 ps          391          --           76
=============================== ============ ============ ============

None of the failing paths ran through an enable. The worst ended at the D
pins of gated coefficient registers and of ungated lane registers, from the
anchor select and the residual select, and the enables had 58.8 ps of slack
or more. Synthesis had built these data paths differently once the
multiplexers were gone. The residual select into the lanes, for one, became
a chain of OR4 and A2O1A1 cells in place of the majority cells of the
ungated netlist:

.. code-block:: text

   gated    u_fitter.residual_pick[4]  -> g_lane[26].residual_class[1]   640.6 ps   slack  6.9 ps
   ungated  u_fitter.residual_pick[7]  -> g_lane[26].residual_class[1]   616.8 ps   slack 30.7 ps

Repair now works on to 20 ps of slack, because detailed placement takes
back 5 to 9 ps (commit 478205b). On the restructured fitter the difference
is gone: with gates the slice meets 709 ps by 25.5 ps (run p05), and without
them by 27.0 ps. The worst enable there has 68.5 ps of slack with ideal
clocks, against a setup time of 61.6 ps at the gate (33 ps at a flop).

Both netlists of runs p05 and p06 were proved equal to the RTL with
``scan_en`` held at 0, in about 21 s each. Gates with SE tied to ``scan_en``
were not simulated in shift mode.

Not checked: the clock tree, which will take the delay of the tree below
each gate off its enable slack, hold and routing.
