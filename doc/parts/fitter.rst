Plane fitter
============

The fitter takes a tile from the loader into one of four tile registers, fits
up to four planes to it and hands the planes, each sample's kept plane and
residual, and the tile itself to the packer. It holds two tiles in flight, one
in each of two evaluation slots, while each slot's shadow register loads the
next tile. A single set of ``LANES`` lanes evaluates the planes of both slots,
because the slots run half a loop apart and their issue cycles never meet.

==================== ================================================================
module               contents
==================== ================================================================
``zc_fitter``        loader bookkeeping, slot control, tile picks, output register
``zc_tile_register`` one 64x24-bit tile register, six 256-bit words on gated clocks
``zc_anchor_select`` find-first over the coverage bits, anchor and neighbour select
``zc_plane_coef``    z0, dzdx, dzdy and the odd multiples that the lanes add
``zc_lane``          one lane, residual and classify stages
``zc_fitter_slot``   a slot's kept class, plane and residual per sample, plane store
==================== ================================================================

Ports
-----

All ports are timed on ``clk``. The output payload is held while
``out_valid`` waits for ``out_ready``.

================ ===== ====== ===================================================
port             dir   width  meaning
================ ===== ====== ===================================================
``clk``          in    1      core clock
``rst_n``        in    1      synchronous reset, active low
``scan_en``      in    1      test enable of the clock gates
``load_valid``   in    1      tile word valid
``load_ready``   out   1      tile word accepted, from registers only
``load_data``    in    256    word ``load_beat`` of the tile vector
``load_beat``    in    3      word number, 0 to 5 in order
``load_tile``    in    13     tile index, read with word 0
``load_raw``     in    1      store the tile raw without a fit, read with word 0
``out_valid``    out   1      result valid
``out_ready``    in    1      result accepted
``out_tile``     out   13     tile index
``out_raw``      out   1      store raw (forced, or uncovered after four planes)
``out_planes``   out   2      P - 1
``out_width``    out   2      0, 1 or 2 for W = 0, 2 or 4
``out_coef``     out   296    plane *k* at ``74k+73:74k`` (z0, dzdx, dzdy), unused zero
``out_index``    out   128    kept plane of sample *i* at ``2i+1:2i``
``out_residual`` out   256    low four bits of sample *i*'s residual at ``4i+3:4i``
``out_data``     out   1536   the tile vector
================ ===== ====== ===================================================

While ``out_raw`` is high the packer uses only ``out_tile`` and ``out_data``,
and the other fields are not defined.

Plane loop
----------

A plane takes one anchor cycle, one coefficient cycle, 64/``LANES`` issue
cycles and two more lane stages. Each issue cycle sends one sample to every
lane. Lane *l* evaluates samples *l*, *l* + ``LANES`` and so on, so at
``LANES`` = 32 it takes rows 0 to 3 in the first issue cycle and rows 4 to 7
in the second. The lane stages are:

1. residual: the sample is picked from its tile register, and
   r = z - z0 - dzdx * x - dzdy * y is taken in one sum, modulo 2^24, with z0
   still in carry-save form;
2. classify: the class (0 to 3) and the low four bits of r are registered;
3. compare: the slot keeps the new class, plane and residual where the class
   is smaller than the kept one, and on the first plane of a tile always.

The coverage written in the compare stage of the last issue is copied into
the anchor's coverage register in the same edge, so the next anchor of the
slot sees it in the following cycle. At ``LANES`` = 32 a slot's loop is
therefore 6 cycles long, and the two slots are offset by 3 cycles.

The table gives the steady state of two-plane tiles at ``LANES`` = 32. Tile A
is in slot 0 and tile B in slot 1, A0 is the first plane of A, and Z1 is the
last plane of the tile in slot 1 before B.

===== ================ ================ ============ ============ ============
cycle slot 0           slot 1           residual     classify     compare
===== ================ ================ ============ ============ ============
0     A0 anchor        Z1 issue 4-7     Z1 rows 4-7  Z1 rows 0-3
1     A0 coefficients                                Z1 rows 4-7  Z1 rows 0-3
2     A0 issue 0-3                      A0 rows 0-3               Z1 rows 4-7
3     A0 issue 4-7     B0 anchor        A0 rows 4-7  A0 rows 0-3
4                      B0 coefficients               A0 rows 4-7  A0 rows 0-3
5                      B0 issue 0-3     B0 rows 0-3               A0 rows 4-7
6     A1 anchor        B0 issue 4-7     B0 rows 4-7  B0 rows 0-3
7     A1 coefficients                                B0 rows 4-7  B0 rows 0-3
8     A1 issue 0-3                      A1 rows 0-3               B0 rows 4-7
9     A1 issue 4-7     B1 anchor        A1 rows 4-7  A1 rows 0-3
10                     B1 coefficients               A1 rows 4-7  A1 rows 0-3
11                     B1 issue 0-3     B1 rows 0-3               A1 rows 4-7
===== ================ ================ ============ ============ ============

In cycle 12 slot 0 finds A fully covered. A moves to the output register, and
the first plane of the next tile C anchors in the same cycle. The anchor of a
new tile is always sample 0 with neighbours 1 and 8, so it is taken straight
from the shadow register and does not wait for the coverage of A to clear.
Slot 1 does the same with B in cycle 15. A slot thus finishes a two-plane tile
every 12 cycles, and the fitter one every 6.

Scaling with LANES
------------------

With N = 64/``LANES`` issue cycles, a plane's loop is N + 4 cycles. Each slot
starts a plane once every period of max(N + 4, 2N) cycles, and slot 1 runs
half a period (rounded down) behind slot 0, which keeps the issue windows
apart. A P-plane tile then leaves every P times half a period, but no faster
than one tile every 6 cycles, the time of its six load words.

====== ======= ====== ====== ======= ======= ======= =======
LANES  issue   loop   period P = 1   P = 2   P = 3   P = 4
====== ======= ====== ====== ======= ======= ======= =======
64     1       5      5      6       6       7.5     10
32     2       6      6      6       6       9       12
16     4       8      8      6       8       12      16
8      8       12     16     8       16      24      32
====== ======= ====== ====== ======= ======= ======= =======

The P columns are cycles per tile, sustained with ``out_ready`` high. The
testbench measures them on streams of tiles that all need P planes and
matches the table at every ``LANES``. Where tiles leave in uneven steps (one
plane at 16 lanes, one and two planes at 64 lanes) the measured figure can
differ by a few hundredths, because its window is not a whole number of
steps.

Tile registers
--------------

Slot *s* owns registers 2 *s* and 2 *s* + 1 and uses them in turn. Tiles are
dealt to the slots in turn as well, so results leave in load order when the
output takes the slots in turn. Each register is in one of four states.

=========== =================================================================
state       meaning
=========== =================================================================
free        may take word 0 of the next tile dealt to its slot
loading     words 0 to 4 taken, ``load_ready`` stays high for the rest
ready       all six words taken, waiting for its slot
busy        being fitted, or its result waits in the output register
=========== =================================================================

A register is freed when its result is accepted on ``out_*``, and
``out_data`` is read from it until then. Each 256-bit word is written on its
own gated clock, enabled by a word handshake, so the 6,144 tile-register
flops have no enable muxes and switch only once a tile. The output payload
and each plane of a slot's plane store also load on gated clocks, once a
tile. The per-sample state keeps plain enables, because its writes depend on
every compare.

A slot finishes its tile when every sample is covered, when four planes are
done, or at once for a tile loaded with ``load_raw``. A tile with a sample
still uncovered after four planes leaves with ``out_raw`` high. The finished
tile waits in its slot until the output register is free and the other slot's
earlier tile has left. Meanwhile the slot issues nothing and the other slot
runs on. A new tile starts only at the slot's anchor cycle, apart from a raw
tile, which starts as soon as the slot is free.

Anchor and coefficients
-----------------------

The anchor loop, from coverage to the anchor registers, is the slice's
critical loop and closes in one cycle. Every row finds its first open sample
in parallel, with an 8-bit priority, and selects that sample, its right
neighbour and the sample below it by one-hot AND-OR. The first open row is
found meanwhile from the eight row flags, and its three values are then
selected by one more one-hot AND-OR. At x = 7 the horizontal select takes
column 6 and at y = 7 the vertical select takes row 6, which are fixed
rewirings of the one-hot select and cost no logic. The tile register that
feeds the select is picked by a one-hot register set in the cycle before, so
the wide AND-OR starts from flops and no binary mux lies in the loop.

The anchor step also orients the differences. At x = 7 or y = 7 the
neighbour lies behind the anchor, so the anchor registers hold a plus and a
minus sample for each axis, and dzdx and dzdy are always plus less minus. The
edge flags come from the one-hot selects and settle before the samples, so
the swap adds one mux level at most.

The coefficient step sums z0 = za - dzdx * xa - dzdy * ya straight from the
samples. The products by xa and ya are formed by shift and add, which gives
thirteen terms, and an explicit carry-save tree of five levels reduces them
to a sum and a carry vector. Subtracted terms enter inverted, and their +1s
ride in the free bit 0 of the carry vectors. z0 stays in this carry-save form
for the lanes, which add both vectors in their own sum, and one adder
resolves it only for the plane store. In parallel the step takes the exact
25-bit differences and the multiples 3, 5 and 7 of dzdx and dzdy, each in two
carry-save levels and one adder. Every lane adds a fixed multiple of dzdx for
its column and a multiple of dzdy picked by the issue cycle, so no lane
multiplies. The coefficient registers load on a gated clock, once a plane.

Synthesis estimate
------------------

A quick synthesis of the flattened fitter to the ASAP7 SS Liberty (RVT,
without wires or placement) gives the counts below. The slice's own synthesis
replaces them.

====== ======= ====== ============ ============
LANES  cells   flops  clock gates  cell area
====== ======= ====== ============ ============
32     45,146  9,963  34           6,673 um2
16     40,883  9,497  34           6,082 um2
====== ======= ====== ============ ============

Kept apart by module, the same synthesis at ``LANES`` = 32 gives 51,929 cells,
because no logic is then shared or removed across module borders.

======================= ========= ===================================================
module                  cells     main contents
======================= ========= ===================================================
``zc_lane``, 32 times   611 each  sample select, five-term residual sum, classify
``zc_fitter``           13,170    one-hot selects of anchor tile and ``out_data``
``zc_tile_register``    1,546     1,536 flops and six clock gates, four times
``zc_fitter_slot``      2,610     kept state and plane store, twice
``zc_anchor_select``    4,317     row searches, selects, orientation
``zc_plane_coef``       3,459     z0 tree, differences, multiples
======================= ========= ===================================================

A second run, mapped for speed with parallel-prefix adders and so larger,
gives these logic delays between flops, without clock-to-output and setup.
With about 100 ps for those and the clock uncertainty, the budget is roughly
600 ps of logic.

==================================== ========
path                                 delay
==================================== ========
anchor select, coverage to anchor    467 ps
coefficients, anchor to multiples    557 ps
lane, broadcast to residual          560 ps
slot compare and kept state          373 ps
fitter control and output            396 ps
==================================== ========

The lane's residual sum and the coefficient step are the longest paths, so
they are the first to check after placement.

Verification
------------

The unit testbench checks every result against its own model of the plane
fit, and checks compressed results also against the reference tile cases by
rebuilding the stream. It feeds directed tiles (constant, wrapping planes,
anchors at x = 7 and y = 7, raw-only patterns), the edge, mixed and workload
case sets, and 3,200 random tiles of one to four planes with noise, some of
them forced raw, with load gaps of up to 45% and output stalls of up to 60%.
It also checks that the payload holds while ``out_valid`` waits. To run it
with a chosen ``LANES``:

.. code-block:: sh

   tb/unit/run_fitter.sh 32

It prints the sustained rates and ends with a count of passed and failed
tiles. It fails when the two-plane rate at ``LANES`` = 32 is above 6 cycles
per tile.
