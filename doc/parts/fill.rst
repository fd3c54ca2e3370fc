Fill path
=========

The fill path takes fill and texture requests from the ``rop_fill_req`` pins,
finds each tile's size code, reads its sectors from L2 on ``sw_rd`` and
rebuilds the tile from the responses on ``sw_rsp``. It returns the tile as six
beats on ``rop_fill`` in request order. A compressed tile is decoded at one
256-bit beat a cycle, and the next tile is unpacked while the current one is
still being decoded, so the path sustains one tile every 6 cycles.

That rate holds while L2 answers each read in time. The answer time counts
from the edge that accepts a read at ``sw_rd`` to the edge that accepts the
first beat of its response at ``sw_rsp``. The 16 sector-buffer entries, which
are also the read tags, limit the reads in flight, so a longer answer time
lowers the rate. At the top the switch adds n + 2 cycles each way for a link
of n stages (Sector switch, Latency), which is 10 cycles for the slowest
pairs of slice and L2 port, so the top's limits are the slice's less 10.

================ ================== ==================
tile             longest answer     longest answer
                 time at the slice  time at the top's
                 pins               L2 ports
================ ================== ==================
two sectors      26 cycles          16 cycles
three sectors    20 cycles          10 cycles
================ ================== ==================

Past these times each extra cycle costs about 0.1 cycles a tile for
two-sector tiles and 0.2 for three-sector tiles. The slice figures come from
the unit testbench's answer-time sweep, ``tb/unit/run_fill.sh 1
+answer_sweep`` (see Unit testbench).

======================== ====================================================================
module                   contents
======================== ====================================================================
``zc_fill_path``         the fill path, instantiated as ``u_fill`` in ``zc_slice``
``zc_fill_request``      pin register, 8-entry request queue, eviction-queue probe, size
                         lookup, sector reservation, ``sw_rd`` issue, read-in-flight probe
``zc_sector_buffer``     ``sw_rsp`` pin register, 16 entries of 256 bits on gated clocks
``zc_fill_gather``       descriptor of the oldest reserved request, sector copy into a
                         684-bit stream register, sector-buffer read port
``zc_decoder``           unpack, sample select, predict and add stages
``zc_decoder_unpack``    stream fields to per-sample plane index and residual
``zc_decoder_sample``    one sample's prediction in carry-save form
``zc_decoder_csa``       24-bit carry-save adder
``zc_fill_staging``      two ``zc_sram_64x256``, SRAM output registers, bypass, output queue
======================== ====================================================================

Ports
-----

All ports are timed on ``clk``. The slice pins are described in the
interface specification (Slice ports). The others connect to the eviction
side inside the slice.

========================== ===== ====== ==========================================================
port                       dir   width  meaning
========================== ===== ====== ==========================================================
``clk``                    in    1      core clock
``rst_n``                  in    1      synchronous reset, active low
``scan_en``                in    1      test enable of the clock gates
``slice_id``               in    3      slice number, low bits of the global tile number
``cfg_base``               in    28     surface base in force, captured with each request
``fill_hold``              in    1      holds ``rop_fill_req_ready`` low while a packet waits
``fill_lookups_pending``   out   1      an accepted request has not yet received its size code
``evq_probe_tile``         out   13     tile of the oldest request not yet checked, a register
``evq_probe_hit``          in    1      that tile is in the eviction queue, combinational
``lk_valid``               out   1      size lookup valid, a register
``lk_ready``               in    1      size lookup accepted
``lk_tile``                out   13     tile of the lookup
``lk_rsp_valid``           in    1      size code valid for one cycle, in lookup order
``lk_rsp_code``            in    4      size code, 0 raw, 1 to 3 sectors
``rdq_probe_tile``         in    13     tile that the packer is about to write
``rdq_probe_hit``          out   1      a checked request of that tile has a sector not yet
                                        received, combinational
``sweep_busy``             in    1      size table sweep, holds every ready output low
``rop_fill_req_*``         both         fill requests, see the interface specification
``rop_fill_*``             both         fill beats, see the interface specification
``sw_rd_*``                both         sector reads, see the interface specification
``sw_rsp_*``               both         read responses, see the interface specification
========================== ===== ====== ==========================================================

``rop_fill_req_ready`` is low while ``rst_n`` is low, ``sweep_busy`` or
``fill_hold`` is high, the request queue has no room, or 16 fills are held
(see Request handling). ``sw_rsp_ready`` is
low while ``rst_n`` is low or ``sweep_busy`` is high, and high otherwise,
because every response has its sector-buffer entry reserved before its read
is issued.

Request handling
----------------

A request is accepted into the pin register together with ``cfg_base``. In
the next cycle it enters the queue with its first sector address,
``cfg_base + 6 * {tile, slice_id}`` modulo 2^28. Each request then passes the
following steps in queue order.

1. Probe. The oldest request not yet checked drives ``evq_probe_tile``. While
   ``evq_probe_hit`` is high the request waits. When it is low, and the lookup
   register is free, the request passes its check and its lookup is issued on
   ``lk_*``. From the cycle after it passes, the request counts for
   ``rdq_probe_hit`` until its last sector has been received.
2. Lookup. The size codes return in lookup order on ``lk_rsp_*``. Code 0
   means six sectors, codes 1 to 3 that many.
3. Reservation. The oldest coded request reserves all of its sector-buffer
   entries at once, when that many entries are free and the read issuer is
   idle. The entries are taken in order from a circular allocation pointer,
   and each entry number is the tag of its read.
4. Reads. The issuer sends one read a cycle on ``sw_rd_*``, sector *s* at the
   first address plus *s* with tag first entry plus *s*. A tile's reads go out
   back to back with one idle cycle before the next tile.

``fill_lookups_pending`` is high while the pin register holds a request or a
queued request has not received its size code. The queue accepts a new
request while it holds at most six, because the pin register may hold one
more.

A request is also accepted only while fewer than 16 fills are held, counting
each from the pin register until the cycle after its last beat enters the
output queue. The staging holds 16 tiles, so the decoder can always take the
oldest reserved fill and free its entries. Without the limit a fill that had
passed the probe could wait for entries behind fills that the ROP had not
taken, and its ``rdq_probe_hit`` would hold an eviction of its tile in the
packer. With ``rop_fill_ready`` held low from an empty path, exactly 16
requests are accepted.

Sector buffer and gather
------------------------

``sw_rsp`` beats are registered at the pins and written into the entry that
their tag names, the low half first. The second beat sets the entry's full
flag, which is cleared again when the entry is reserved. Each half-entry
sits behind its own clock gate.

The gather holds a descriptor of the oldest reserved request (first entry,
sector count, kind and tag). For a compressed tile it copies each sector into
its slot of the stream register as soon as the sector is full, in any order.
The copy is chosen one cycle ahead and counts the sector whose last beat is
in the pin register, so a sector reaches the stream register two cycles after
its last beat. The entries of a compressed tile are freed when the decoder
takes the tile. A raw tile is not copied. The decoder reads its entries
directly, one a beat, and frees each as it is read. The sector buffer has one
read port, which a raw tile's beats own while they are being read.

Decoder
-------

The decoder takes a tile once the gather has all of its sectors (or all six
entries of a raw tile are full), the staging has room for another tile, and
its own unpack register is free or in its last beat. The unpack stage turns
the stream into fixed fields.

=========== =============== ==================== =====================
P           plane indices   residuals            stream bits used
=========== =============== ==================== =====================
1           none            from bit 78          78 + 64W
2           from bit 152    from bit 280         280 + 64W
3           from bit 226    from bit 354         354 + 64W
4           from bit 300    from bit 428         428 + 64W
=========== =============== ==================== =====================

Each plane is held as z0, dzdx and dzdy modulo 2^24, with 3 * dzdx and
3 * dzdy added during unpack. Residuals are widened to four signed bits.

Eleven sample units rebuild one beat a cycle. In beat *b* unit *j* handles
sample base(b) + *j*, with base 0, 11, 22, 32, 43 and 54 for beats 0 to 5.
A beat that starts inside a sample takes that sample's upper bits from the
previous beat's unit 10, which is held in a register. Beats 2 and 5 use ten
units. The select stage registers, one beat ahead, each unit's plane and
gradient-multiple selects as one-hot bits and its residual. The predict stage
forms

    z = z0 + dzdx * x + dzdy * y + r  (mod 2^24)

from six terms, with dzdx * x split into 4 * dzdx * x[2] and one of 0, dzdx,
2 * dzdx and 3 * dzdx, and likewise for y. Three carry-save levels leave a sum
and a carry per sample in registers. The add stage adds them and places the
samples in the beat. A raw tile's beat *s* is entry first + *s*, read in the
add stage.

Staging and output
------------------

Every beat from the decoder goes either straight to the output queue or into
the staging SRAMs. It bypasses the SRAMs when both SRAMs are empty, no SRAM
read is in flight, both SRAM output registers are empty and the output queue
holds at most one beat. Otherwise it is written to SRAM *w* mod 2, at address
*w* / 2, where *w* is the write count. The reads follow the same order, so
each beat can be read in the cycle after its write. A write always gets its
SRAM, and a read of the same SRAM waits a cycle, so the decoder never stalls.
A read's data lands in that SRAM's own output register before it goes to the
output queue.

The output queue has two entries, and its head drives the ``rop_fill`` pins.
``rop_fill_ready`` is used only by the head and second entry and by the
count of beats between the SRAM reads and the pins. A read is issued while
that count is at most 3. The kind and tag of each started tile wait in a
16-entry table, and each beat takes them as it enters the output queue, with
``rop_fill_last`` on the sixth. At most 16 tiles are between the decoder's
take and the output queue, so the SRAMs never hold more than 96 beats.

Latency
-------

Cycle 0 is the rising edge at which a fill's last sector's second beat is
accepted at ``sw_rsp``. With ``rop_fill_ready`` high and nothing queued ahead,
the first beat moves as follows.

===== ========================================== ================================
edge  compressed tile                            raw tile
===== ========================================== ================================
0     beat in the ``sw_rsp`` pin register         beat in the pin register
1     entry written, full flag set, copy chosen   entry written, six-full check
2     sector in the stream register               taken by the decoder
3     taken, unpacked, beat-0 selects set         beat 0 in the predict registers
4     beat 0 in the predict registers             beat 0 read into the beat register
5     beat 0 in the decoder's beat register       beat 0 in the output register
6     beat 0 in the output register               \-
===== ========================================== ================================

A compressed fill's first beat is therefore valid 6 cycles after cycle 0, and
a raw fill's after 5. The bound is 8. A fill whose sectors arrive while
earlier fills are still being decoded or sent waits behind them, because
fills return in order.

Rules and special cases
-----------------------

These rules hold at the fill path's ports.

- Fills return in the order in which they were accepted, with kind and tag on
  all six beats.
- A fill waits at the probe while its tile is in the eviction queue, and its
  lookup is issued only after that, so it reads the new size code.
- All of a tile's sector-buffer entries are reserved before its first read.
- Every accepted fill finishes its reads whatever ``rop_fill_ready`` does, so
  ``rdq_probe_hit`` never holds the packer on the ROP.
- ``rdq_probe_hit`` is high for a tile from the cycle after a fill of it passes
  the probe until the cycle after that fill's last sector is received.

Note that the probe works on the oldest unchecked request, so a request
waiting behind an older one that waits on the eviction queue is checked later
than it was accepted. If an eviction of its tile starts in between, the
request waits for that eviction too and returns the newer tile. It cannot
return a mix of old and new sectors, because it reads both the size code and
the sectors after the eviction is complete.

Timing
------

The fill path is timed as part of the slice, with the slice's port budgets
on the ``rop_fill_req``, ``rop_fill_ready`` and ``sw_*`` pins. In the slice's
sign-off of layout r07 (run so11) every path meets the 709 ps clock at SS with
OCV. Read with the flow's timer on r07's extracted wires at SS, without the
derate, the fill path's worst setup path is the read address increment
(``sw_rd_addr``) with 21.6 ps to spare, followed by the decoder's prediction
adders with 22.6 ps. The unit holds 8,863 of the slice's registers in r07, 4,096 of
them in the sector buffer.

Unit testbench
--------------

``tb/unit/zc_fill_tb.sv`` holds the fill path with stand-ins for L2, the size
table, the eviction queue and the packer. It encodes its tiles with its own
encoder of the compressed stream, which first has to agree with the project's
case files (``tests/cases``). You build and run it with

.. code-block:: sh

   tb/unit/run_fill.sh SEED

which builds into ``build/fill/``, starts every register from a random value
and prints each phase as it runs. Plusargs after the seed go to the run.

========= ==================================================================
phase     traffic
========= ==================================================================
0         80 single fills of raw, one-, two- and three-sector tiles, L2
          latency 1 to 6 cycles, every ready high, latency bound checked
1         96 fills of two- and three-sector tiles back to back, L2 latency
          2 cycles in order, decode rate measured
2         24 raw fills back to back
3         1,600 fills over 24 tiles with random ready on every port, L2
          latency 1 to 40 cycles out of order, evictions through the
          eviction-queue and packer stand-ins, ``fill_hold`` pulses, and one
          base change with a sweep to a base near the top of the address range
========= ==================================================================

Every fill's data, kind, tag, last flag and order are checked, and so are
the read addresses, the tags in flight, payload stability under back-pressure,
the forced-low readys, ``fill_lookups_pending`` in every cycle and
``rdq_probe_hit`` in every cycle for a random tile or the packer's tile. The
packer stand-in checks that no read of its tile is in flight when it writes.

======================================== =====================
result (seeds 1 to 12, random start)     value
======================================== =====================
fills passed                             1,800 each
first-beat latency, compressed           6 cycles
first-beat latency, raw                  5 cycles
decode rate, phase 1                     6.000 cycles per tile
======================================== =====================

The answer-time sweep replaces the phases with back-to-back fills of two-
and then three-sector tiles, with every ready high and L2 answering in order
at a fixed answer time. It runs 112 fills at each time and takes the rate
between the first beats of fills 16 and 111.

.. code-block:: sh

   tb/unit/run_fill.sh 1 +answer_sweep

============ ================= =================
answer time  two sectors       three sectors
(cycles)     (cycles a tile)   (cycles a tile)
============ ================= =================
2, 10, 15    6.000             6.000
20           6.000             6.000
21           6.000             6.200
22           6.000             6.400
25           6.000             7.000
26           6.000             7.200
27           6.074             7.400
28           6.189             7.600
30           6.411             8.000
============ ================= =================

Seeds 2 and 3 give the same limits (26 and 20 cycles), with 6.084 and
6.074 at 27 cycles for two-sector tiles.
