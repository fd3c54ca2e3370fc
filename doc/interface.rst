Tekapo-ZC interface
===================

Tekapo-ZC compresses 8x8 tiles of 24-bit unorm depth between the ROP depth
caches and L2, and rebuilds them for fills and depth-texture reads. This page
gives what you see at the ports and in the registers of the slice
(``zc_slice``) and of the top (``zc_top``), with enough detail to verify the
design from it. The plan (Tekapo-ZC plan) gives the structure, budgets and
floorplan that lie behind it.

All handshakes are valid/ready. A transfer takes place on a rising edge of
the port's clock at which both valid and ready are high. Once valid is high it
stays high, with its payload unchanged, until the transfer. Ready may depend
on nothing but registers of the receiver.

Tile and sector formats
-----------------------

Tile layout
~~~~~~~~~~~

A tile holds 64 samples of 24-bit unorm depth. Sample *i* has coordinates
x = *i* mod 8 and y = *i* / 8 and occupies bits ``24i+23`` to ``24i`` of the
1,536-bit tile vector. Beat *b* of a tile (b = 0 to 5) carries bits
``256b+255`` to ``256b`` of the vector, on the eviction and fill ports alike.
A sample can therefore straddle two beats.

Plane arithmetic
~~~~~~~~~~~~~~~~

All plane arithmetic is modulo 2^24, which makes compression lossless for
every input. A plane is the triple (z0, dzdx, dzdy) and predicts

    p(x, y) = (z0 + dzdx * x + dzdy * y) mod 2^24

The residual of sample *i* against a plane is r = (z - p) mod 2^24, read as a
signed 24-bit number. Its class is:

===== ====================== ==============
class condition              residual width
===== ====================== ==============
0     r = 0                  0 bits
1     -2 <= r <= 1           2 bits
2     -8 <= r <= 7           4 bits
3     anything else          does not fit
===== ====================== ==============

Plane fit
~~~~~~~~~

A sample is covered once some plane tried so far fits it with class 2 or
less. Planes are fitted one after another, at most four:

1. The anchor *a* is the uncovered sample of lowest index, at (xa, ya).
2. The horizontal neighbour *h* is (xa+1, ya), or (xa-1, ya) when xa = 7. The
   vertical neighbour *v* is (xa, ya+1), or (xa, ya-1) when ya = 7.
3. dzdx = zh - za when xa < 7, else za - zh. dzdy = zv - za when ya < 7, else
   za - zv. Both are exact 25-bit two's-complement differences.
4. z0 = (za - dzdx * xa - dzdy * ya) mod 2^24, so the plane predicts the
   anchor and both neighbours with residual 0.
5. Every sample is evaluated against the new plane. A sample keeps the plane
   of smallest class, and on a tie the earlier plane, with its residual.
6. When every sample is covered, fitting stops with P planes.

A tile with a sample still uncovered after four planes is stored raw. So is
every tile while compression is disabled by configuration. The residual width
W of a compressed tile is the largest residual width of the samples' classes
against their kept planes (0, 2 or 4 bits).

Compressed stream
~~~~~~~~~~~~~~~~~

A compressed tile is a bit stream, bit 0 first, whose fields are:

============================= ================ ==================================
field                         first bit        content
============================= ================ ==================================
plane count                   0                2 bits, P - 1
residual width                2                2 bits, 0, 1 or 2 for W = 0, 2, 4
plane *k* (k = 0 to P-1)      4 + 74k          z0 (24 bits), dzdx (25), dzdy (25)
plane index of sample *i*     I + 2i           2 bits, only when P > 1
residual of sample *i*        R + W*i          low W bits of r, two's complement
============================= ================ ==================================

Here I = 4 + 74P, and R = I + 128 when P > 1, else R = I. The stream has
R + 64W bits. It fills n = ceil((R + 64W) / 256) sectors, where sector *s*
holds stream bits ``256s+255`` to ``256s``. Bits past the end are zero. The
largest stream (P = 4, W = 4) has 684 bits, so a compressed tile always needs
one to three sectors.

========= ========= =========== ========
P         W = 0     W = 2       W = 4
========= ========= =========== ========
1         1 sector  1 sector    2 sectors
2         2         2           3
3         2         2           3
4         2         3           3
========= ========= =========== ========

A raw tile is six sectors, sector *s* being beat *s* of the tile.

Size codes
~~~~~~~~~~

The size table holds one 4-bit code for each of a slice's 8,192 tiles: 0 for
raw and 1 to 3 for that many compressed sectors. No other code is ever
written. After a reset and after a change of surface base every code is 0.

Sector addresses
~~~~~~~~~~~~~~~~

Sector addresses are 28 bits and count 32-byte sectors. A slice's tile *t*
(13 bits) has the global tile number g = ``{t, slice_id}`` (16 bits). Its
sector *s* (0 to 5) lies at

    (surface_base + 6 * g + s) mod 2^28

Each slice holds its own copy of ``surface_base``, so the ROP of each slice
must program the same base for one surface. A compressed tile uses its first
n sectors and leaves the rest untouched.

Slice ports
-----------

The slice has a single clock ``clk``. Every input, ``rst_n`` included, is
sampled into a register at the pin and every output is driven by a register,
but ready outputs, which are also forced low from the first cycle after
``rst_n`` is sampled low until the first cycle after it is sampled high.

=================== ===== ====== =================================================
port                dir   width  meaning
=================== ===== ====== =================================================
clk                 in    1      core clock, or scan clock in shift mode
rst_n               in    1      reset, active low, synchronous to ``clk``
slice_id            in    3      slice number, tied at the top
scan_en             in    1      scan shift enable, also the clock gates' test enable
scan_in             in    4      scan chain inputs
scan_out            out   4      scan chain outputs
rop_ev_valid        in    1      eviction beat valid
rop_ev_ready        out   1      eviction beat accepted
rop_ev_data         in    256    tile beat, or configuration packet
rop_ev_tile         in    13     tile index, read on the first beat of a tile
rop_ev_cfg          in    1      this beat is a configuration packet
rop_ev_last         in    1      last beat of a tile or packet
rop_fill_req_valid  in    1      fill request valid
rop_fill_req_ready  out   1      fill request accepted
rop_fill_req_tile   in    13     tile index
rop_fill_req_kind   in    1      0 fill, 1 depth-texture read
rop_fill_req_tag    in    4      requester's tag, returned with the data
rop_fill_valid      out   1      fill beat valid
rop_fill_ready      in    1      fill beat accepted
rop_fill_data       out   256    rebuilt tile beat
rop_fill_kind       out   1      kind of the request
rop_fill_tag        out   4      tag of the request
rop_fill_last       out   1      sixth beat of the tile
sw_wr_valid         out   1      sector write beat valid
sw_wr_ready         in    1      sector write beat accepted
sw_wr_data          out   128    half sector, low half first
sw_wr_addr          out   28     sector address, equal on both beats
sw_wr_last          out   1      second beat of the sector
sw_wr_done          in    8      write completions, one bit per L2 port
interleave          in    2      sector interleave in force (static out of reset)
sw_rd_valid         out   1      sector read valid
sw_rd_ready         in    1      sector read accepted
sw_rd_addr          out   28     sector address
sw_rd_tag           out   4      sector tag
sw_rsp_valid        in    1      read response beat valid
sw_rsp_ready        out   1      read response beat accepted
sw_rsp_data         in    128    half sector, low half first
sw_rsp_tag          in    4      tag of the read
sw_rsp_last         in    1      second beat of the sector
=================== ===== ====== =================================================

Eviction stream
~~~~~~~~~~~~~~~

A tile is six beats with ``rop_ev_cfg`` low, ``rop_ev_last`` high on the sixth
and only there. A configuration packet is one beat with ``rop_ev_cfg`` and
``rop_ev_last`` high. A packet inside a tile, or a tile of another length, is
a protocol error of the ROP and its outcome is undefined.

Two evictions of one tile are kept in order. The later one's sectors and size
code land after the earlier one's, and a fill accepted after the later
eviction's first beat returns the later data.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

======== ================ ======= ===========================================
bits     field            reset   meaning
======== ================ ======= ===========================================
27:0     surface_base     0       first sector of the surface
32       compress_enable  1       1 compresses tiles, 0 stores them raw
======== ================ ======= ===========================================

Other bits are ignored. A packet is accepted at the pin and then waits there,
with ``rop_ev_ready`` and ``rop_fill_req_ready`` low, until every tile accepted
ahead of it has written its size code and every fill accepted ahead of it, or
in the same cycle, has read its size code. It then takes effect, so it applies
to every tile and fill behind it and to none ahead of it. A packet whose
``surface_base`` differs from the one in force sweeps the size table to raw,
which retires the old surface (see Special cases).

Fills and texture reads
~~~~~~~~~~~~~~~~~~~~~~~

A fill request returns the tile as six beats on ``rop_fill_*`` with its kind
and tag on every beat. Both kinds behave alike. Fills return in the order in
which they were accepted. A fill's sector addresses use the configuration in
force when it is accepted.

You may hold ``rop_fill_ready`` low for any time, for example until your own
evictions have been accepted. The slice accepts and writes every eviction,
and applies every packet, without waiting for fill beats to be taken. With
no fill outstanding and ``rop_fill_ready`` held low, it accepts exactly 16
fill requests, and further requests wait until you take beats.

A fill reaches the head of the fill queue and then checks the eviction
queue. While an eviction of its tile is queued (from the acceptance of the
eviction's first beat until its size code is written) the fill waits, and
then reads the new size code. The data returned is therefore that of the
last eviction of the tile accepted before the fill, or of a later eviction
of the tile accepted while the fill was still waiting, but never older than
the last one before the fill and never a mix. Which of those it is depends
on timing, so a testbench must accept any eviction of the tile accepted
between the fill's acceptance and its first data beat. With no eviction of
the tile in that window, the data is that of the surface as L2 holds it.

Switch side
~~~~~~~~~~~

A sector write is two beats on ``sw_wr_*`` with the same address, the low half
first and ``sw_wr_last`` on the second. A tile's sectors are written in
increasing order. Bit M of ``sw_wr_done``, high for one cycle, reports that L2
port M has accepted the second beat of one write of this slice. Completions
from one port come in the order of that slice's writes to the port, but
completions from different ports can come in any order. The slice finds each
write's port from its address and ``interleave`` (see Switch), and writes a
tile's size code only after every earlier write to each port that the tile
used has been reported done.

A sector read is one transfer on ``sw_rd_*``. Its response is two beats on
``sw_rsp_*`` with the read's tag on both, the low half first and ``sw_rsp_last``
on the second, with no other response between them. Responses to different
reads may return in any order. A response with a tag that has no read
outstanding is a protocol error. The slice issues a tile's reads only after
space for all of its sectors is reserved, so it accepts every response.

A tile's first sector write waits until every read of that tile issued before
it has returned both beats. A read in flight therefore returns the whole old
tile, never a mix of old and new sectors.

L2 partner rules
~~~~~~~~~~~~~~~~

The L2 side must:

- return, for a read, the data of the last write to that sector that it had
  accepted before it accepted the read;
- accept a write's two beats in order (the switch reports the write done to
  the slice when the second beat is accepted);
- send a response's two beats back to back on its ``rsp`` channel, with no
  other response between them (valid may drop between the beats);
- drop every outstanding read and partial transfer while ``rst_out_n`` (top)
  or ``rst_n`` (slice) is low, and drive no valid then.

Top ports
---------

The top carries eight copies of the slice's ROP ports with the prefix
``rop<N>_`` (N = 0 to 7, slice N) in place of ``rop_``, and eight L2 ports
``l2p<M>_`` (M = 0 to 7).

=================== ===== ====== ==================================================
port                dir   width  meaning
=================== ===== ====== ==================================================
pll_ref_clk         in    1      PLL reference and configuration clock, 100 MHz
ref_rst_n           in    1      reference-domain reset, active low, asynchronous
rst_n               in    1      core reset, active low, asynchronous
scan_clk            in    1      scan shift clock, 100 MHz
scan_mode           in    1      test mode: clocks from ``scan_clk``, resets from pins
scan_en             in    1      scan shift enable
scan_in             in    8      scan chain inputs
scan_out            out   8      scan chain outputs
rst_out_n           out   1      core reset seen by the partners, active low
clk_out_north       out   1      core clock for the north ROP partners
clk_out_south       out   1      core clock for the south ROP partners
clk_out_west        out   1      core clock for the west L2 ports
clk_out_east        out   1      core clock for the east L2 ports
pll_ctrl_valid      in    1      register request valid
pll_ctrl_ready      out   1      register request accepted
pll_ctrl_write      in    1      1 write, 0 read
pll_ctrl_addr       in    2      register address
pll_ctrl_wdata      in    16     write data
pll_ctrl_rsp_valid  out   1      response valid, one cycle
pll_ctrl_rsp_data   out   16     read data, 0 for writes
pll_ctrl_rsp_error  out   1      the write was refused
l2p<M>_wr_valid     out   1      sector write beat
l2p<M>_wr_ready     in    1
l2p<M>_wr_data      out   128
l2p<M>_wr_addr      out   28
l2p<M>_wr_last      out   1
l2p<M>_rd_valid     out   1      sector read
l2p<M>_rd_ready     in    1
l2p<M>_rd_addr      out   28
l2p<M>_rd_tag       out   7      {slice, sector tag}
l2p<M>_rsp_valid    in    1      read response beat
l2p<M>_rsp_ready    out   1
l2p<M>_rsp_data     in    128
l2p<M>_rsp_tag      in    7      tag of the read
l2p<M>_rsp_last     in    1
=================== ===== ====== ==================================================

The ``pll_ctrl_*`` ports are timed on ``pll_ref_clk``. Every other data port is
timed on the core clock. The partners are clocked from ``clk_out_*``.

Clock outputs
~~~~~~~~~~~~~

Each ``clk_out_*`` output carries the core clock (``scan_clk`` while
``scan_mode`` is 1) from its own tap of the clock trunk, at the depth of the
slice clock pins. The core-clock port delays count from the mean clock
arrival at the top's registers, which is one slice insertion (from the slice's
clock pin to its registers) after the slice pins.

=========================================== ============================================
item                                        value
=========================================== ============================================
edge at ``clk_out_*``, rising and falling   within 50 ps of the same edge at the slice
                                            clock pins, at every corner
advance of the slice pins over the mean     the slice's own insertion, 200 ps in the
arrival at the registers                    budget at the slow corner
=========================================== ============================================

A partner must insert as much delay as a slice between its clock pin and its
port registers, so that it clocks them at the mean arrival that the port
delays count from. Its share of each port delay must cover the 50 ps window
and the skew of its own tree.

Switch
~~~~~~

The switch routes each sector write and read to the L2 port that the
interleave setting selects from its sector address:

========== ==================================================
interleave port
========== ==================================================
0          addr[2:0]
1          addr[5:3]
2          addr[2:0] xor addr[5:3]
3          addr[2:0] xor addr[5:3] xor addr[8:6] xor addr[11:9]
========== ==================================================

A response goes to the slice that ``l2p<M>_rsp_tag[6:4]`` names, with
``l2p<M>_rsp_tag[3:0]`` as its tag. Each output of each network arbitrates
round-robin among its requesters and keeps a write's two beats, and a
response's two beats, together. Transfers from one slice to one L2 port, and
from one L2 port to one slice, keep their order. Without contention a
sector's first beat reaches an L2 port at most 5 cycles after it leaves a
slice's ``sw_wr_*`` pins.

Port arbitration
~~~~~~~~~~~~~~~~

Each L2 port has one arbiter for its writes and one for its reads, and each
chooses among the eight slices. A slice contends at a port while the request
at the head of its link to that side of the spine (ports 0 to 3 west, 4 to 7
east) is for the port. A slice's request for another port on the same side
therefore holds back its later requests for this one.

An arbiter serves the contending slices in increasing cyclic order of slice
number:

=============================== ====================================================
after                           served next
=============================== ====================================================
a core reset                    the contending slice with the lowest number
a transfer of slice S           the contending slice with the lowest number above S,
                                or, with none above S, the lowest-numbered one
=============================== ====================================================

A write holds its grant for both beats, and the next choice is made after
its second beat. Under sustained contention every contending slice is served
once in each round, so a request at the head of its link is passed over by
at most one transfer of each other slice, seven in all.

The port's output register and spare entry hold transfers that have already
won, and while the port is stalled the arbiter also holds the grant of the
next one. When a stalled port resumes, its first two writes, or first three
reads, were therefore chosen among the slices that contended when each of
them won, and the order above applies from the next transfer on.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

A request is accepted when ``pll_ctrl_valid`` and ``pll_ctrl_ready`` are high
on a rising edge of ``pll_ref_clk``. Its response follows two cycles later.

======= ========== ==== ======== ===============================================
address name       bits reset    meaning
======= ========== ==== ======== ===============================================
0       ctrl_word  16   0x248D   PLL control word (1.41 GHz)
1       status     4    0        lock, lock_lost, write_refused, core_in_reset
2       clear      \-   \-       writing 1 to bit 1 or 2 clears that flag
3       interleave 2    0        sector interleave for the switch
======= ========== ==== ======== ===============================================

Status bit 0 is the synchronized PLL lock, bit 3 shows the core held in reset.
Bits 1 and 2 are sticky: lock_lost is set when lock falls while the core runs,
write_refused when a ``ctrl_word`` write is refused.

The lock_lost flag is set at the end of the first reference cycle with bit 0
low, if bit 3 was low two cycles earlier. When you read status in every
reference cycle, the read after the first one that shows bit 0 low therefore
shows bit 1 set, provided that the read two before that one showed bit 3 low.

A ``ctrl_word`` write is accepted only while the core is held in reset
(status bit 3). Otherwise it is refused, the word keeps its value,
``pll_ctrl_rsp_error`` is high in its response, and write_refused is set. An
``interleave`` write is always accepted, and the switch takes the new value at
the next core reset.

PLL control word
~~~~~~~~~~~~~~~~

The PLL multiplies the 100 MHz reference by M / D, with M = ``ctrl_word[9:0]``
and D = ``ctrl_word[15:10]`` + 1. The reset word 0x248D gives M = 141 and
D = 10, so 1.41 GHz (709.2 ps). Lock rises 64 reference cycles after the word
last changed.

Resets
------

======================= =============== ==============================================
reset                   minimum low     what it clears
======================= =============== ==============================================
``rst_n`` (top)         40 core cycles  slices, switch, the core copy of the interleave
``ref_rst_n``           4 ref cycles    the configuration port and status flags
PLL lock loss           63 ref cycles   as ``rst_n``, and sets lock_lost
``rst_n`` (slice)       8 cycles        the slice
======================= =============== ==============================================

A slice registers ``rst_n`` at its pin, and every unit and ready gate of the
slice takes that copy. The slice therefore needs two cycles of reset: on the
first edge that samples ``rst_n`` low the pin register falls (a transfer
accepted on that edge is taken and then dropped), and on the next every unit
clears its queues, its configuration (base 0, compression on) and its
handshake state, and starts the size-table sweep. Its valid outputs are low
within 3 cycles. The 8-cycle minimum leaves margin over those two cycles and
over the third in which the valids fall. The first transfer after a slice
reset can take place on the 257th rising edge after the first edge that
samples ``rst_n`` high.

You do not control the length of a lock loss. Lock falls at the first
reference edge that sees a new word, one cycle after the change, so it stays
low for at least 63 reference cycles. That is about 890 core cycles, far more
than the core reset needs.

A core reset (``rst_n``, or the PLL out of lock) is synchronized and then
pipelined to its loads, so both its edges take effect a fixed number of core
cycles after the pin. The synchronizer takes 2 core edges (3 when its first
stage is metastable) and each branch 2 more, so ``rst_out_n`` falls within 5
core cycles. Each slice registers its reset at the pin, one more edge, and the
switch's reset has 2 cycles to reach every switch register, whose L2 valids
clear one edge later at their output registers. Every ROP and L2 ready and
every ROP fill valid is therefore low within 7 core cycles of the reset
falling, and from the third cycle in which ``rst_out_n`` is low. The L2 write
and read valids are low within 8, and from the fourth cycle in which
``rst_out_n`` is low. ``rst_out_n`` rises 4 or 5 core cycles after the reset
rises. After it, each slice sweeps its size table to raw, which takes 256
cycles, with its ports not ready. Every compressed surface is lost. The
40-cycle minimum lets the reference domain see the core in reset (two
reference cycles through its synchronizer, 28 core cycles, after a
synchronizer that can shorten the reset by one cycle) with margin. A slice,
which needs 8 cycles, and the switch, which needs 2, are covered with it.

An ``interleave`` write made while the core is held in reset takes effect
when the core leaves reset, provided that you release ``rst_n`` after the
write's response.

``ref_rst_n`` is synchronized in the same way, so ``pll_ctrl_ready`` falls
within 3 reference cycles of the pin, and the reference-domain reset ends 2
or 3 reference cycles after the pin rises. A reference-domain reset alone
leaves the core running. It clears the status flags, returns ``interleave``
to 0 in the register only, and holds the PLL's inputs stable. It returns
``ctrl_word`` to 0x248D only when the core is also held in reset.

When the two resets overlap, the switch takes interleave 0 if ``ref_rst_n``
rises before ``rst_n``, and otherwise either 0 or its old setting. The
register reads 0 in both cases, so after any reference reset you must write
``interleave`` and then give a core reset.

The reference domain sees a core reset that ``rst_n`` starts 5 core cycles
after the pin (one after ``rst_out_n``), through a synchronizer as long as that
of ``ref_rst_n``. Count the rising edges of ``pll_ref_clk`` that sample
``ref_rst_n`` low while ``rst_n`` was low 5 core cycles earlier. With two or
more such edges the word returns to 0x248D. With none, even when either low
is stretched by one reference edge, it keeps its value. Between the two
either can happen, because each synchronizer can take a change one edge late. A word that returns to 0x248D
takes the PLL out of lock for 63 reference cycles. If ``rst_n`` has ended by
then, the core can leave reset for a few cycles before the lock loss resets it
again (``rst_out_n`` falls twice), and lock_lost is set only when the
reference domain has seen the core running for two of its cycles.

A reference reset also decides whether a lock loss is flagged. Lock_lost is
set when lock falls on or after the first edge of ``pll_ref_clk`` that samples
``ref_rst_n`` high again. It stays clear when lock falls three or more edges
before that one, and later in the reset than its first edge, because the
reset still holds the flag when the fall reaches it. Between the two either
can happen. The core is reset by the lock loss in every case.

Scan
----

In shift mode (``scan_mode`` = 1, ``scan_en`` = 1) every register of both
clock domains is clocked from ``scan_clk`` and shifts through the chains from
``scan_in`` to ``scan_out``.

Special cases
-------------

Requests that can meet on one address or resource resolve as follows.

============================================== =================================================
case                                           outcome
============================================== =================================================
fill of a tile still in the eviction queue     waits for the size-code write, returns new data
fill between two evictions of one tile         either eviction's data (order free), never a mix
eviction of a tile with reads of it in flight  first write waits for those reads to return
two evictions of one tile                      applied in order; the later one is final
size-table lookup and update on one bank       the lookup goes first
lookup or update of a word being updated       waits for that write
packet behind tiles or fills                   waits for their size codes and lookups
write accepted at the switch, not yet at L2    size code not written until reported done
reads at one L2 port from several slices       cyclic order of slice (Port arbitration), order
                                               within a slice kept
writes at one L2 port from several slices      cyclic order of slice (Port arbitration), a
                                               write's beats kept together
responses across L2 ports                      any order, put back in order by tag
control-word write while the core runs         refused and flagged
reference reset while the core runs            core traffic and PLL unaffected
============================================== =================================================

A change of surface base retires the old surface. Its tiles read as raw
afterwards, so you must fill back and evict raw (with compression disabled)
every tile of a surface that will be read again after the change, or
discard it.
