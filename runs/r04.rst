r04: slice power grid with denser M5 straps
============================================

Run r03 left the slice's static drop at 0.633% on VDD and 0.623% on VSS,
over the slice's 0.6% share of the 2% budget. The peak lay at the rails
between M5 straps, so the M5 pairs now stand every 3.6 um instead of every
5.4 um, in the core grid and over the SRAMs. The M6 straps, which are the
block's pins, are unchanged.

The slice was rebuilt from synthesis through the final stage and sign-off's
``ir`` check was run alone on it:

.. code-block:: text

   drop/VDD  0.40871 % (at most 0.6), 2.86 mV at clkbuf_leaf_12_clk (152.712, 83.43)
   drop/VSS  0.32686 % (at most 0.6), 2.29 mV at clkbuf_leaf_0_clk (66.258, 93.96)

======================== ============ ============
figure                   r03          r04
======================== ============ ============
IR drop VDD              0.633%       0.409%
IR drop VSS              0.623%       0.327%
setup WNS (final stage)  +8.3 ps      +9.9 ps
hold WNS (final stage)   +9.1 ps      +7.8 ps
======================== ============ ============

The other sign-off checks were not run on this layout in this run.
