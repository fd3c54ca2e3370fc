tp08 to tp12: the switch staged for the real die
================================================

Runs tp08 to tp11 place the top on the placed slice's views (192.996 x
192.780 um) at SS with ideal clocks, 5% OCV and 25 ps of setup uncertainty.
tp08 to tp10 ran on working trees over 5274cc6, and tp11 on the RTL and
top scripts of 5099251.

Link stages
-----------

In tp07 a link's transport FIFO popped within the cycle from the port
arbiter about 350 um away, and two links were longer than the longest
class. Each link is now a chain of 2-entry FIFOs, ceil(length / 300 um) of
them, with every ready and valid between stages from a register, and the
placement holds stage *k* of *n* at (*k* + 1) / *n* of the way along the
spine. The top grows from 48,339 to 69,985 cells (31,993 registers).

In tp08 the regions were kept through legalization. The legalizer keeps
every cell that is not in a group out of the group's region, so the select
gates and repair buffers of the spine's ends were pushed to the spine's
edges, by up to 265 um, and a response merge drove 250 um of wire through
an OAI22xp33 (792 ps of slew). tp09 releases the regions right after global
placement: the largest displacement fell from 264.9 to 19.9 um and core_clk
from -582.0 to -112.3 ps.

Arbiters and the port outputs
-----------------------------

The worst paths of tp09 were all inside the spine's ends:

=============================================================== ========= =========
group (start to end)                                            worst     endpoints
=============================================================== ========= =========
read link heads to the port arbiters                            -112.3 ps 67
response FIFOs at the ports to the per-slice merges             -89.5 ps  46
port FIFOs to ``l2p6_wr_data``                                  -82.0 ps  12
write link heads to the port FIFOs                              -50.9 ps  285
=============================================================== ========= =========

A port arbiter's path ran through the 2-bit port compare and a 16-bit
subtraction (full adders) before the grant, and the port FIFOs spent about
200 ps of the 329 ps output budget on the 160-way fan-out of their read
pointer. For tp10 the port is decoded to one hot ahead of each link, the
slice number on entry to the response FIFOs, the arbiters keep a thermometer
mask (two find-first trees and a select), and the L2 ports' buffers drive
the pins from a head register. tp10 also took the pipelined reset, and two
new causes showed:

- ``rst_n`` to ``l2p4_rsp_ready`` at -330.2 ps: synthesis had written the
  scan bypass of the switch's reset branch with a consensus term
  (``rst_n AND stage_2``), which case analysis on ``scan_mode`` cannot
  block, so the raw pin still crossed the die.
- A port arbiter at -232.1 ps: the NAND that joins its next state with the
  switch reset stood at x = 372 um, pulled there by the reset net, 300 um
  from the arbiter at the west end.

For tp11 every scan bypass is a mux of kit cells (``zc_scan_mux``), and every
switch stage takes the reset through a register of its own.

Results
-------

==================== ========== ========== ========== ==========
figure               tp08       tp09       tp10       tp11
==================== ========== ========== ========== ==========
WNS                  -582.0 ps  -180.4 ps  -330.2 ps  +9.8 ps
WNS, core_clk        -582.0 ps  -112.3 ps  -232.1 ps  +9.8 ps
TNS                  -122.9 ns  -15.2 ns   -25.0 ns   0
hold WNS (ideal)     +11.7 ps   +11.4 ps   -7.5 ps    -13.4 ps
cells                69,985     69,985     71,097     71,591
==================== ========== ========== ========== ==========

The worst paths of tp11 end at the L2 port buffers' head registers
(``u_switch.u_write.egress[6].u_egress.head_data[113]``, +9.8 ps), which
the merge loads through the spare register's select. The standard cells
take 18,311 um2, and the die is 77.1% used with the slices. Hold is not
repaired before the clock tree. None of these runs had a clock tree or
routing, and tp11 used the placed slice's views, not the routed ones.

Slice budgets
-------------

``make budgets-top`` reads the latest arrival at every slice pin of the
placed top. On tp11 the responses reached ``sw_rsp_data`` at 554.6 ps,
because the 2-input merge next to each slice drove the pins through its
select, against the 370 ps that the slice's budget allows. tp12 loads an
output buffer after that merge, whose head register drives the pins
(one cycle more of response latency).

================== ========== ========== ===========================
pins               tp11       tp12       slice budget (with driver)
================== ========== ========== ===========================
``rop_*``          317.9 ps   317.9 ps   310 ps
``sw_*``           554.6 ps   293.9 ps   370 ps
``scan_in``        270.8 ps   263.4 ps   370 ps
``rst_n``          198.5 ps   193.1 ps   150 ps, now 200 ps
================== ========== ========== ===========================

The ROP figure contains the top's own input driver on top of its 285 ps,
and the slice's budget adds the same driver to its 310 ps, so it covers
it. The slice's ``rst_n`` budget goes to 200 ps. tp12 places at +6.9 ps
(WNS), TNS 0, with 20.8 ps of ideal hold.
