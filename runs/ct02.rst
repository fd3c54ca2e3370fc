ct01 to ct03: the top's clock tree with its own trunk
=====================================================

The tree builder, run on the placed top as the slice runs it, moved
``u_core_clock_mux`` into the middle of the die, put five buffers between the
PLL and the mux, and clocked the registers 760 to 860 ps after the PLL pin
at SS (path depth 14 to 17). With the mux locked beside the PLL the tree was
no earlier (825 to 845 ps). The tree stage now places the trunk and the
branches to the slice and partner pins itself and leaves only the register
tree to the tree builder (Top flow, Clock trunk).

Run ct01 already ran the slice branches from the trunk's end, but took the
west partner output from the trunk node nearest the west column. Padded
with eleven BUFx4 cells, it came 39.2 ps ahead of ``u_slice_0/clk`` at FF,
outside its window, while it was 28.7 ps ahead at SS. Hold repair with
10 ps of margin added 21,054 delay cells. Run ct02 starts every partner
branch at the trunk's end and keeps 5 ps of hold margin. Run ct03 is ct02
with leaf clusters of 32 pins and 60 um.

================================================ ============ ============ ============
figure (SS, placement wires, tree propagated)    ct01         ct02         ct03
================================================ ============ ============ ============
registers, mean arrival from the PLL pin         647.5 ps     648.1 ps     645.0 ps
registers, mean arrival at FF                    452.0 ps     452.4 ps     440.6 ps
register tree (tree builder), latency            653 to 679   653 to 679   657 to 675
slice clock pins                                 454 to 458   454 to 458   454 to 458
setup WNS                                        -73.0 ps     -66.4 ps     -77.6 ps
setup TNS                                        -4.64 ns     -4.84 ns     -6.46 ns
hold WNS (worst corner)                          -34.9 ps     -34.8 ps     -45.0 ps
delay cells from hold repair                     21,292       17,399
cells, taps aside                                133,699      129,048
standard-cell area                               20,893 um2   20,650 um2
utilization, macros included                     78%          78%          78%
================================================ ============ ============ ============

The partner outputs of ct02, measured on ``cts.def`` one corner a session:

.. code-block:: text

   clock outputs: slice clock pins at 502.9 ps on average (8 pins, spread 5.6 ps), 239.8 ps ahead of the registers
   clk_out_east         501.8     -1.2    241.0      22.2      39.5  ok
   clk_out_north        495.0     -7.9    247.7      26.3      37.3  ok
   clk_out_south        494.7     -8.2    248.0      26.7      37.0  ok
   clk_out_west         512.4     +9.4    230.4      11.0      48.5  ok
   clock outputs: all within 50.0 ps of the slice clock pins at SS
   ...
   clock outputs: slice clock pins at 350.5 ps on average (8 pins, spread 8.9 ps), 187.1 ps ahead of the registers
   clk_out_west         364.0    +13.5    173.6      10.8      50.4  ok
   clock outputs: all within 50.0 ps of the slice clock pins at FF

That script's estimate reads the tree about 95 ps later than the stage's
own, which prices the trunk by its layers and rule. Both agree on the
offsets within a few picoseconds.

ct02 is kept. Its worst setup paths end at the enables of the switch's
clock gates, from ``l2p*_wr_ready`` (-66.4 ps), and at the response ingress
FIFOs beside the slices (-64.1 ps). Its worst hold paths are the ROP inputs
into ``u_slice_*/rop_ev_data[49]`` (-34.8 ps at SS, -25.0 ps at FF), whose
nets are don't-touch. The registers' insertion is over the plan's 650 ps,
and the slice pins run 190 ps ahead of them against the slice's 205 ps, because
the east partner branch cannot arrive earlier. Neither the sign-off clock
check nor extraction has run on the tree, since the top does not route
(run rt01).
