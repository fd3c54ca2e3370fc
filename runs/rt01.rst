rt01: global routing of the top, stopped on overflow
====================================================

The clock tree of run ct02 was routed globally with the slice's global
routing stage and the top's settings (M2 to M7, a quarter of each layer kept
free). The router ended with overflow and the stage stopped there:

.. code-block:: text

   [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 546% near (798.0, 288.4) um.
   With 233857 tracks over 115% and 65887 gcell edges short of free tracks (3.7 tracks a crowded gcell), it is unlikely to close
   [ERROR GRT-0116] Global routing finished with congestion.

The same route was run again with the overflow accepted, to see its size,
and also on the placed database before the tree:

=============================== ================ ================
figure                          place            ct02 tree
=============================== ================ ================
overflow (tracks)               382,832          334,340
tightest gcell                  751% at          546% at
                                (796.9, 289.6)   (798.0, 288.4)
die over capacity               4.8%             4.9%
M2, M4, M6 usage                51, 62, 70%      55, 62, 65%
M3, M5, M7 usage                28, 24, 11%      36, 34, 11%
wire                            4,675,777 um     5,050,084 um
=============================== ================ ================

The overflow is already there before the tree, so it comes from the
placement and not from the tree or its 17,399 hold cells. The hot spots lie
at the spine's east end, where the port FIFOs and arbiters of ports 4 to 7
meet the spine-side pins of slices 3 and 7, and the load is on the
horizontal layers. On the overflowing routes the estimate gives -515.8 ps of
setup and -52.4 ps of hold, which says nothing about the layout once it
routes.

Detailed routing, extraction, the final stage, the GDS, the routed picture
and sign-off were not run. The GDS merge alone was tried on the tree's DEF
and left only ``zc_pll`` and the two SRAMs empty.
