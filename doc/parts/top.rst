Top clocking, resets and control
================================

Besides the slices and the switch, the top contains the PLL, two scan clock
muxes, the reset synchronizers and the reset distribution, the configuration
registers and the PLL control. Together they turn the pins ``pll_ref_clk``,
``rst_n``, ``ref_rst_n`` and ``pll_ctrl_*`` into the core clock, the resets
of both domains and the interleave setting of the switch.

====================== ===================== ==============================================
instance               module                contents
====================== ===================== ==============================================
``u_pll``              ``zc_pll``            the PLL, a black box
``u_core_clock_mux``   ``zc_clock_mux``      core clock, PLL output or ``scan_clk``
``u_ref_clock_mux``    ``zc_clock_mux``      reference-domain clock, ``pll_ref_clk`` or ``scan_clk``
``u_core_reset_sync``  ``zc_reset_sync``     core reset synchronizer
``u_ref_reset_sync``   ``zc_reset_sync``     reference-domain reset synchronizer
``g_reset_branch[b]``  (in ``zc_top``)       two release registers and a gate for each core reset branch
``u_cfg``              ``zc_cfg``            register bank on ``pll_ctrl_*``
``u_pll_ctrl``         ``zc_pll_ctrl``       control word, lock and core-state synchronizers, core copy of the interleave
====================== ===================== ==============================================

Clocking
--------

The PLL takes ``pll_ref_clk`` straight from its pin. Its output passes
``u_core_clock_mux`` and becomes ``core_clk``, which clocks the slices, the
switch, the core half of the PLL control and the reset branches, and leaves
the top on ``clk_out_north``, ``clk_out_south``, ``clk_out_west`` and
``clk_out_east``. These four outputs are the core clock net itself. The
clock tree buffers them so that the partners see the clock at the insertion
of the port registers. The reference-domain registers (``u_cfg``, the
reference half of ``u_pll_ctrl`` and the reference reset synchronizer) are
clocked through ``u_ref_clock_mux``.

Both muxes select ``scan_clk`` while ``scan_mode`` is 1. The kit has no mux
cell, so each ``zc_clock_mux`` holds an inverter for the select and one
AND-OR cell (``AO22x2_ASAP7_75t_R``, instance ``u_mux``). Each clock passes
exactly that one cell, and you can name its pins in the constraints.
``scan_mode`` is static in both modes, so the mux never switches while a
clock runs.

Resets
------

Core reset
~~~~~~~~~~

The core reset request is ``rst_n`` and the PLL's lock, both asynchronous:

    request = rst_n AND lock

The request feeds ``u_core_reset_sync`` and, through one gate each, every
reset branch. A branch is low as soon as the request is low, with no clock
edge. When the request rises, the two-flop synchronizer releases after two
core edges, and the branch's two registers after two more, so every branch
rises on the same edge, 4 core cycles after the request (5 when the first
synchronizer stage is metastable). The registers of a branch can be placed
along the trunk toward its load, so that the release meets the core clock
across the die.

====== ================================= =========================
branch load                              released with
====== ================================= =========================
0 to 7 ``u_slice_0`` to ``u_slice_7``    the other branches
8      ``u_switch``                      the other branches
9      ``rst_out_n``                     the other branches
10     ``u_pll_ctrl`` core half          the other branches
====== ================================= =========================

ASAP7 scan flops have no asynchronous clear. The gates do the asynchronous
part, so every register of both domains stays on a scan chain and the
synchronizers are plain two-flop chains (``zc_sync``). Because the gate
output asserts at any time, a slice or switch register can miss the first
core edge of a reset, never the second. The slices' and the switch's readies
are gated with their ``rst_n`` and fall as the branch falls, and their valid
registers clear at the first or second core edge after it. Every ROP and L2
ready and valid is therefore low within three core cycles of ``rst_n`` or
lock falling, provided the gate outputs reach their loads within 1 ns.

The paths from ``rst_n`` and from ``u_pll/lock`` through the gates are
asynchronous. The constraints must bound them with a maximum delay (1 ns
keeps the three-cycle figure) rather than leave them unconstrained. The
crossing check must list them under a scheme of their own, because the raw
reset reaches more than the synchronizer.

Reference-domain reset
~~~~~~~~~~~~~~~~~~~~~~

``ref_rst_n`` feeds ``u_ref_reset_sync`` in the same way, without branches.
The reference-domain reset is low as soon as the pin is low, and rises two
reference edges after the pin. ``pll_ctrl_ready`` is gated with it and
falls at once.

Minimum lengths
~~~~~~~~~~~~~~~

A reset low for L cycles of its own clock must meet these conditions:

============= ============================================================ =======
reset         condition                                                    least L
============= ============================================================ =======
``rst_n``     its synchronizer sees the low on two edges                   2
``rst_n``     each slice sees 8 cycles (branch low for L + 4)              4
``rst_n``     the reference domain sees the core in reset                  24
``ref_rst_n`` its synchronizer sees the low on two edges                   2
``ref_rst_n`` starting with ``rst_n``, the word sees the core in reset     4
============= ============================================================ =======

For the third row, the core-reset flag in ``u_pll_ctrl`` is high for about
L + 5 core cycles (the flag register and the release). A two-flop
synchronizer on the 10 ns reference clock catches it safely when it covers
two reference edges, 20 ns or 28.2 core cycles, so L must be at least 24.
At 40 cycles the flag lasts 45 cycles (31.9 ns), which covers three
reference edges. For the last row, the reference domain sees a new core
reset within one core cycle and three reference edges (about 31 ns), while
a 4-cycle ``ref_rst_n`` holds the reference domain in reset for 6 edges
(60 ns). The interface's minima of 40 core cycles and 4 reference cycles
are therefore confirmed, with margin.

PLL lock loss
~~~~~~~~~~~~~

Lock falling asserts the core reset through the same gates. The core stays
in reset while lock is low, and leaves it 4 core cycles after lock rises
again. The PLL raises lock 64 reference cycles after the control word last
changed.

Scan
~~~~

With ``scan_mode`` at 1, every core branch is driven from ``rst_n`` and the
reference-domain reset from ``ref_rst_n``, so the tester controls both
resets directly. The lock has no effect in scan mode.

Configuration registers
-----------------------

``u_cfg`` registers each request at the pin on the rising edge that accepts
it (edge k). At edge k + 1 it executes the request and registers the
response, so ``pll_ctrl_rsp_valid`` is high for one cycle and is
sampled at edge k + 2. ``pll_ctrl_ready`` is high in every cycle outside the
reference-domain reset, so you can issue a request in every cycle and the
responses follow in the same order, one a cycle.

======= ============== ========================================== ==========================================
address register       read                                       write
======= ============== ========================================== ==========================================
0       ``ctrl_word``  the word at the PLL pins                   accepted only while status bit 3 is 1
1       ``status``     bit 0 lock, 1 lock_lost, 2 write_refused,  ignored
                       3 core_in_reset, other bits 0
2       ``clear``      0                                          bit 1 clears lock_lost, bit 2 write_refused
3       interleave     bits 1:0, other bits 0                     always accepted
======= ============== ========================================== ==========================================

A write response carries 0. Its ``pll_ctrl_rsp_error`` is 1 only for a
refused ``ctrl_word`` write, which also sets write_refused and leaves the
word and the PLL pins unchanged. A flag that is set in the same cycle as a
clear stays set. A read of ``status`` returns the flags as they were before
the request executed.

The acceptance of a ``ctrl_word`` write is judged on status bit 3 in the
cycle in which it executes. The reference domain sees the core leave reset
up to three reference cycles late, so a write in that window lands while
the core has just started. The PLL then loses lock and resets the core
again. The slices are still sweeping their size tables at that point
(256 core cycles, with every port not ready), so no transfer is lost, but
lock_lost can be set. To avoid this, write the control word while you hold
``rst_n`` low, and release ``rst_n`` after the write's response.

PLL control
-----------

``u_pll_ctrl`` holds the control word in reference-domain registers that
drive the PLL's ``ctrl`` pins directly, so the pins meet the PLL's 150 ps
setup and 100 ps hold on ``pll_ref_clk``. While the reference-domain reset is
asserted, the word returns to 0x248D only if status bit 3 is 1. Otherwise it
keeps its value, and the PLL inputs stay stable.

The lock is synchronized into the reference domain, where it is status
bit 0. A flag register on the core clock follows the core branch reset and
is synchronized into the reference domain. Status bit 3 is that flag or the
lock being low, because an unlocked PLL may give no core clock to update the
flag. These synchronizers run through the reference-domain reset, so that
the control word can tell during that reset whether the core is held too.

lock_lost is set when the synchronized lock falls and the core was out of
reset two reference cycles earlier. The core's own reset can reach the
reference domain one cycle ahead of the lock, which is why the test looks
two cycles back. A lock loss during a core reset, for example after a
control-word write, sets nothing.

The switch reads a core-domain copy of the interleave setting. The register
value is synchronized into the core domain, and the copy loads it only while
the core branch reset is low and only when the synchronized value has been
the same on two edges. Bits that cross on different edges therefore never
give a mixed setting, and a reference-domain reset alone never changes the
routing. The copy takes a register value written at least about 4 core
cycles before the core reset ends.

PLL views
---------

The PLL is delivered by its own team. The project writes four views of it
from the PLL's data: a black box (``views/zc_pll.v``), an abstract
(``views/zc_pll.lef``), Liberty for each corner and a behavioural model
(``models/zc_pll_model.v`` with ``models/zc_pll_env.sv``).

Abstract
~~~~~~~~

The macro ``zc_pll`` is a 30 x 40 um block. It carries an obstruction over
its whole area on M1 to M6, so nothing is routed over it below M7. The
signal pins face the core, on the south edge (M5, vertical) toward the PLL
control logic in the west column and on the east edge (M4, horizontal)
toward the scan mux and the clock trunk.

============ ========= ===== ====== =========================================
pin          direction layer edge   centre (um from the macro origin)
============ ========= ===== ====== =========================================
``ref_clk``  in        M5    south  x = 2.028
``ctrl[i]``  in        M5    south  x = 2.988 + 0.48 i (up to 10.188)
``lock``     out       M5    south  x = 11.148
``clk_out``  out       M4    east   y = 19.980
``VDDPLL``   power     M7    \-     stripes at x = 3.024, 13.008, 22.992
``VSSPLL``   ground    M7    \-     stripes at x = 8.016, 18.000, 27.984
============ ========= ===== ====== =========================================

Signal pins are the layer's minimum width (0.024 um) and 0.288 um long. The
supply stripes are 0.544 um wide and run from y = 0.2 to 39.8 um, so that
M8 straps fed from M9 points above the PLL can land on them away from the
core grid. Pins and stripes lie on the platform's tracks (M4 and M5 at
0.012 + 0.048k um, M7 at 0.016 + 0.064k um) when the macro is placed
unflipped with its origin on a multiple of 0.192 um in both axes.

Liberty
~~~~~~~

The libraries use the kit's units (ps, fF, pW) and corner conditions. Their
file names follow the project's corners.

============= ============= ================= ============ =========== ========
file          library       conditions        ``ref_clk``  ``ctrl``    setup,
                                              capacitance  capacitance hold
============= ============= ================= ============ =========== ========
zc_pll_ss.lib ``zc_pll_SS`` PVT_0P63V_100C    1.2 fF       0.6 fF      150, 100 ps
zc_pll_tt.lib ``zc_pll_TT`` PVT_0P7V_25C      1.2 fF       0.6 fF      150, 100 ps
zc_pll_ff.lib ``zc_pll_FF`` PVT_0P77V_0C      1.2 fF       0.6 fF      150, 100 ps
============= ============= ================= ============ =========== ========

``ctrl`` has setup and hold checks against the rising edge of ``ref_clk``.
``clk_out`` is an output clock pin with no arc from any input, and the
constraints create ``core_clk`` on it. ``lock`` has no arc at all, being
asynchronous. Both outputs allow 46 fF of load. The area is 1,200 um2. The
PLL's 3 mW is not given as leakage, because the power analysis adds it to
the instance from the limits, and it would otherwise be counted twice.

Behavioural model
~~~~~~~~~~~~~~~~~

The model measures the reference period between rising edges of
``ref_clk`` and samples ``ctrl`` on the same edges. Its output period is the
reference period times D / M, with M = ``ctrl[9:0]`` and
D = ``ctrl[15:10]`` + 1, and edges are placed so that the mean period is
exact at 1 ps precision. A word with M = 0 gives no output clock. Lock rises
64 reference cycles after the word last changed and falls at the first edge
that sees a new word. Jitter is not modelled, since the 15 ps of period
jitter is part of the clock uncertainty.

A testbench forces a lock loss by setting ``zc_pll_env::force_unlock``. Lock
then falls at the next reference edge, stays low while the bit is set, and
rises 64 reference cycles after it clears.

Verification
------------

The unit testbench ``tb/unit/zc_top_ctrl_tb.sv`` contains ``zc_cfg``,
``zc_pll_ctrl``, both reset synchronizers and the PLL model. It is built and
run by ``tb/unit/run_top_ctrl.sh`` into ``build/top/unit/``. Every register
access in it also checks that the response arrives two cycles after the
acceptance and lasts one cycle.

======================================== ==============================================================
phase                                    pass condition
======================================== ==============================================================
power-up with both resets                ready low in reset, word 0x248D, first access after the reset served
output period                            709.2 ps at 0x248D, 1.000 ns at 0x2464
control-word write in core reset         accepted, lock falls and rises 64 reference cycles after the change, no lock_lost
refused control-word write               error response, word and pins unchanged, write_refused set, cleared by bit 2 only
back-to-back requests                    two responses in consecutive cycles, in order
reference reset alone, core running      ready falls at once, pins unchanged, word kept, flags and register interleave cleared, core copy kept
reference reset with the core in reset   word returns to 0x248D
lock loss with the core running          core reset at once and held while unlocked, lock_lost set and kept until cleared
lock loss at 8 phases                    lock_lost set every time
interleave copy                          loads in core reset only, not while the core runs
40-cycle core reset at 10 phases         the reference domain sees it, the copy loads, the core runs afterwards
======================================== ==============================================================

The testbench passes (353 passed, 0 failed) in the simulator, and also in
the four-state simulator from unknown power-up values. Changing the
control word's reset rule, dropping the refusal, the lock term of status
bit 3, the two-cycle look-back or the clear mapping each makes it fail.

``zc_top`` lints without warnings of its own in the simulator's strictest
lint, against the switch and the slice. The reset release latency, the
three-cycle drop at the ports and scan through the chains are left to the
top-level testbench and the scan simulation.
