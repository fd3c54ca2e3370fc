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
``g_reset_branch[b]``  (in ``zc_top``)       two registers for each core reset branch
``u_cfg``              ``zc_cfg``            register bank on ``pll_ctrl_*``
``u_pll_ctrl``         ``zc_pll_ctrl``       control word, lock and core-state synchronizers, core copy of the interleave
====================== ===================== ==============================================

Clocking
--------

The PLL takes ``pll_ref_clk`` straight from its pin. Its output passes
``u_core_clock_mux`` and becomes ``core_clk``, which clocks the slices, the
switch, the core half of the PLL control and the reset branches, and leaves
the top on ``clk_out_north``, ``clk_out_south``, ``clk_out_west`` and
``clk_out_east``. The reference-domain registers (``u_cfg``, the reference
half of ``u_pll_ctrl`` and the reference reset synchronizer) are clocked
through ``u_ref_clock_mux``.

Both muxes select ``scan_clk`` while ``scan_mode`` is 1. The kit has no mux
cell, so each ``zc_clock_mux`` holds an inverter for the select and one
AND-OR cell (``AO22x2_ASAP7_75t_R``, instance ``u_mux``). Each clock passes
exactly that one cell, and you can name its pins in the constraints.
``scan_mode`` is static in both modes, so the mux never switches while a
clock runs.

Partner clocks
~~~~~~~~~~~~~~

In the RTL the four ``clk_out_*`` ports are the core clock net itself. The
clock tree gives each of them a tap of its own on the trunk, at the depth of
the slice clock pins, so that the partners receive the clock that the slices
receive at their pins. The output's own buffer counts, so each tap sits about
one buffer delay ahead of the slice pins.

================= ================================ ======================
output            tap on the trunk                 reference pin
================= ================================ ======================
``clk_out_west``  west end of the spine            ``u_slice_0/clk``
``clk_out_east``  east end of the spine            ``u_slice_3/clk``
``clk_out_north`` middle channel, north edge       ``u_slice_1/clk``
``clk_out_south`` middle channel, south edge       ``u_slice_5/clk``
================= ================================ ======================

The trunk brings the clock to every slice pin one slice insertion ahead of
the mean arrival at the registers, which all port delays count from (200 ps
in the insertion budget, at the slow corner). A partner that inserts as much
as a slice between its clock pin and its port registers therefore clocks them
at that mean arrival. The outputs are specified against the slice pins, not
as a fixed advance over the registers, because that advance shrinks by about half
from the slow to the fast corner, and the partners' own trees shrink with it.

Each edge at an output must leave within 50 ps of the same edge at its
reference pin, at every corner and for both edges. The constraints time each
output as data against its reference pin, with setup on the next edge (an
output delay of 659 ps, the period less 50 ps) and hold on the same edge
(50 ps). The clock uncertainty comes on top, so the check holds an output
between about 42 ps ahead of its pin and 25 ps behind it. The shift mode
applies the same window with ``scan_clk`` (9,950 ps and 50 ps).

Before the tree is built, the core clock is one unbuffered net whose delay
at the outputs means nothing. Until then the outputs carry generated clocks,
which makes them clock sources without a check. The constraints take the
timed form once ``clock_tree_built`` is set, as sign-off sets it. A flow that
reads them again after the tree, in the same session, gets the generated
clocks deleted first, because on the ports they would keep the outputs from
being timed.

``scripts/measure_clock_outputs.tcl`` measures the outputs on a layout with
its tree, one corner a run, with parasitics from ``MEASURE_SPEF`` or else
estimated from the placement::

    FLOW_LEVEL=zc_top FLOW_BUILD=build/zc_top MEASURE_DEF=build/zc_top/cts.def \
        MEASURE_CORNER=SS openroad -no_init -exit scripts/measure_clock_outputs.tcl

It prints each output's arrival, its offset from the mean arrival at the
slice clock pins, its advance over the mean arrival at the registers and the
slack of its window. It fails when an output is more than 50 ps from the
slice pins or outside its window. ``make clock-outputs-top`` runs it on the
routed top at SS and FF (runs rt07 and rt08).

Resets
------

Core reset
~~~~~~~~~~

The core reset request is ``rst_n`` and the PLL's lock, both asynchronous:

    request = rst_n AND lock

The request reaches only the first stage of ``u_core_reset_sync``, a plain
two-flop synchronizer. Its output feeds every reset branch, and each branch
has two registers of its own, placed along the trunk toward its load. Both
edges of the request pass the same pipeline, so every branch falls and rises
on the same core edge, 4 core cycles after the request changes (5 when the
first synchronizer stage is metastable). Nothing in the core sees the raw
request, and every path of the reset meets the core clock like any other.

====== ================================= ================================================
branch load                              after the branch register
====== ================================= ================================================
0 to 7 ``u_slice_0`` to ``u_slice_7``    the slice's pin register, one more edge
8      ``u_switch``                      two cycles to every switch register and ready
9      ``rst_out_n``                     the port
10     ``u_pll_ctrl`` core half          the core-reset flag and the interleave copy
====== ================================= ================================================

Each slice registers its ``rst_n`` at the pin and drives its units and its
ready gates from that copy, so the slice's reset pin has the setup of one
register and no path to an output.

Branch 8 is a single register that resets every switch register and gates
the switch's readies along the whole spine. The spine is too long for one
core cycle, so these paths have two (a multicycle path in the constraints).
Each switch register may therefore take a change of the reset one edge late.
That is safe for two reasons. The reset is low far longer than two cycles,
and in the two cycles after it rises nothing enters the switch. No L2 port
has a read outstanding, so none sends a response, and the slices leave reset
one edge after the switch and then sweep their size tables for 256 cycles
with their ROP ports not ready, so no slice sends a request. The top bench
asserts both conditions at the pins in every run.

The ROP and L2 ports therefore follow a fall of ``rst_n`` or lock as below,
in core edges after the request falls. The figures in brackets hold when
the first synchronizer stage is metastable.

=============================== ================= ==============================================
port                            low after         path
=============================== ================= ==============================================
``rst_out_n``                   4 (5)             synchronizer 2 (3), branch registers 2
ROP readies                     5 (6)             as ``rst_out_n``, slice pin register 1
L2 response readies             5 or 6 (6 or 7)   as ``rst_out_n``, switch reset up to 2
ROP fill valid                  6 (7)             slice pin register 1, output register 1
L2 write and read valids        6 or 7 (7 or 8)   as ``rst_out_n``, switch reset up to 2, output
                                                  register 1
=============================== ================= ==============================================

The later figure of a pair holds when a switch register takes the reset one
edge late, as its two-cycle path allows. The simulation takes it on time, so
the top bench measures the earlier figure (Testbenches, What is checked).
Every ROP and L2 ready and every ROP fill valid is low within seven core
cycles, and from the third cycle in which ``rst_out_n`` is low. The L2 write
and read valids are low within eight, and from the fourth cycle in which
``rst_out_n`` is low. When the request rises, ``rst_out_n`` rises 4 (5) core
edges later, and the switch's readies 5 or 6 (6 or 7). The slices' readies
stay low for the 256-cycle sweep after their own release.

Reference-domain reset
~~~~~~~~~~~~~~~~~~~~~~

``ref_rst_n`` reaches only the first stage of ``u_ref_reset_sync``, without
branches. The reference-domain reset falls and rises two reference edges
after the pin (three with a metastable first stage). ``pll_ctrl_ready`` is
gated with it, so it is low within three reference cycles of the pin falling.
A request accepted in those cycles can lose its response.

Minimum lengths
~~~~~~~~~~~~~~~

A synchronizer stretches or shortens a low of L cycles of its own clock by
at most one edge at each end, and every register after it copies the length
it passes on. A reset that is low for L cycles of its own clock therefore
reaches every load as a low of at least L - 1 cycles, and must meet these
conditions:

============= ============================================================ =======
reset         condition                                                    least L
============= ============================================================ =======
``rst_n``     the switch sees the reset on two edges (its multicycle)      3
``rst_n``     each slice sees 8 cycles                                     9
``rst_n``     the reference domain sees the core in reset                  30
``ref_rst_n`` its synchronizer passes a low of at least one cycle          2
``ref_rst_n`` starting with ``rst_n``, the word sees the core in reset     4
============= ============================================================ =======

For the third row, the core-reset flag in ``u_pll_ctrl`` is high for at
least L - 1 core cycles. A two-flop synchronizer on the 10 ns reference clock
catches it safely when it covers two reference edges, 20 ns or 28.2 core
cycles, so L must be at least 30. At 40 cycles the flag lasts at least 39
cycles (27.7 ns).

For the last row, both resets fall together. The core-reset flag rises at
most 6 core edges (about 5 ns) after the pins. The next reference edge can
miss it, and the synchronizer and the control-word register take up to
three more, so status bit 3 reaches the word by the fifth reference edge
after the pins. A 4-cycle ``ref_rst_n`` holds the reference-domain reset
from the fourth to the sixth edge at least, so the word sees both on the
fifth or sixth edge. The interface's minima of 40 core
cycles and 4 reference cycles are therefore confirmed, the first with
margin and the second with one reference edge to spare.

PLL lock loss
~~~~~~~~~~~~~

Lock falling is a core reset request like ``rst_n`` and passes the same
synchronizer and branches, so the ports follow it as in the table above.
The core stays in reset while lock is low, and leaves it 4 (5) core cycles
after lock rises again. The PLL raises lock 64 reference cycles after the
control word last changed.

Because the reset pipeline is clocked, a lock loss takes effect only on core
clock edges. The PLL's model keeps its output running while it relocks, for
63 reference cycles (about 890 core cycles). A PLL that stopped its
output while unlocked would have to hold lock low for at least 40 core
cycles after its output returns.

Scan
~~~~

With ``scan_mode`` at 1, every core branch is driven from ``rst_n`` and the
reference-domain reset from ``ref_rst_n``, so the tester controls both
resets directly. The lock has no effect in scan mode. The slices' pin
registers are scan registers like any other, so in the capture cycle a
slice's reset is the value shifted into that register.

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
