Eviction side
=============

The eviction side of the slice takes tiles from the ``rop_ev`` pins, keeps
them in two staging SRAMs until the fitter has a free tile register, packs
the fitter's result into sectors on ``sw_wr`` and records each tile's size
code in the size table once L2 has reported its writes done. It also holds
the configuration registers and applies configuration packets.

=================== ==================================================================
module              contents
=================== ==================================================================
``zc_ev_input``     two pin entries, tile framing, configuration registers, packet wait
``zc_ev_staging``   two ``zc_sram_64x256``, slot bookkeeping, loader to the fitter
``zc_ev_queue``     32-entry eviction queue, fill probe, size-code update issue
``zc_packer``       stream network, 1,536-bit stream buffer, ``sw_wr`` output
``zc_wr_tracker``   per-port completion credits, 32 tile records of port counts
``zc_size_table``   two ``zc_sram_256x64`` banks, read-modify-write, lookups, sweep
``zc_slice``        slice top with the fitter and the fill path
=================== ==================================================================

Eviction pipeline
-----------------

Cycle 0 is the cycle in which a tile's first beat is accepted at the pins.
Without stalls the tile moves as follows.

====== ==================================================================
cycle  step
====== ==================================================================
1      the first beat is in a pin entry and is written to staging
6      the sixth beat is written, and the tile counts as complete
7      the loader reads beat 0, or in cycle 8 when the next tile's first
       beat is being written to the same SRAM
9      beat 0 is valid on ``load_*`` (two cycles after its read), and one
       beat follows per cycle
====== ==================================================================

The fitter returns the tile on ``out_*``. If the packer's stage is free it
takes the tile in that cycle (T). Beat 0 of the first sector is on the
``sw_wr`` pins in cycle T + 4, and the next tile's first beat follows the
previous tile's last beat with no idle cycle.

Eviction input
~~~~~~~~~~~~~~

Two entries are loaded straight from the pins, and ``rop_ev_ready`` comes
from a register that is high while an entry will be free in the next cycle
and no packet is held. It is also gated with ``rst_n`` and
``sweep_busy``. With one entry draining per cycle the port accepts one beat
per cycle. Tiles are framed by counting beats (0 to 5), and a beat with both
``rop_ev_cfg`` and ``rop_ev_last`` is a packet. Each entry keeps its beat
number and tile index, so the fill probe can see a first beat that is still
at the pins.

Staging and loader
~~~~~~~~~~~~~~~~~~

Beat *b* of a tile goes to SRAM *b* mod 2, so consecutive beats use
different macros. Each tile has one of 20 slots, which are used in order.

============= ================= ======================================
SRAM          beats             word of beat *b* in slot *s*
============= ================= ======================================
``u_stage_0`` 0, 2, 4           3 *s* + *b* / 2
``u_stage_1`` 1, 3, 5           3 *s* + (*b* - 1) / 2
============= ================= ======================================

Words 0 to 59 are used. The writer takes a beat from the pin entries in
every cycle. A first beat needs a free slot and room in the eviction queue,
where the tile is entered in the same cycle. The loader reads complete
tiles only, one beat per cycle, and may read only the SRAM that the writer
leaves idle in that cycle. When both want the same macro the loader waits one
cycle, after which the two run out of phase.

Each SRAM output is captured by a 256-bit register on a gated clock, enabled
in the cycle after that SRAM was read. The two capture registers also serve
as the loader's two-beat buffer toward the fitter. A read is issued only while
at most one beat is held or in flight, or two with one being accepted, so a
beat is never overwritten before ``load_ready`` takes it. A slot is freed
when its sixth beat has been accepted.

Eviction queue
~~~~~~~~~~~~~~

The queue is a 32-entry ring in tile order. Input stalls when it is full.

=========== ====== ==========================================================
field       bits   meaning
=========== ====== ==========================================================
tile        13     written when the tile's first beat enters staging
code        2      size code, written when the tile enters the stream buffer
target      10     tile's sequence number in pack order (low 6 bits used)
valid       1      the entry counts for the probe
packed      1      code and target are written and the update is not yet issued
=========== ====== ==========================================================

Four pointers walk the ring: the tail (next free entry), the pack pointer
(next tile to enter the stream buffer), the update pointer (next size-code
update) and the head (oldest entry). The entry is removed when ``upd_done``
reports its size-code write. ``evq_probe_hit`` is a compare of
``evq_probe_tile`` with every valid entry and with the first-beat pin
entries. A tile therefore hits from the cycle after its first beat is
accepted until the cycle after its size code is written.

Packer
~~~~~~

The bit arrangement is split over two cycles.

=============================== ======================================================
stage                           work
=============================== ======================================================
fitter output to stage register residuals cut to W bits a sample, indices and residuals
                                joined into a 384-bit tail, unused planes cleared,
                                sector count
stage register to stream buffer tail shifted to I = 4 + 74P, header and planes joined,
                                or the raw tile copied from ``out_data``
stream buffer to pins           beat chosen by its number, output register and one
                                skid entry
=============================== ======================================================

A compressed tile leaves the fitter when the stage takes it. A raw tile
stays on the fitter's output until the stream buffer copies it, and the stage
holds only its tile number meanwhile.

The sector count is n = ceil((R + 64W) / 256) for the stream length of the
interface, with P = 3 and W = 2 giving 2 sectors (482 bits). A raw tile has
6. The sector address is ``cfg_base`` + 6 * {tile, ``slice_id``}, formed
from the stage in the cycle after the take and incremented after each
sector's second beat.

The stream buffer takes the next tile in the same cycle in which its last
beat moves to the output register, so tiles follow each other with no gap.
The output register and its skid entry let the buffer advance on register
state only, and ``sw_wr_ready`` reaches only the output stage.

Before the first write of a tile, ``rdq_probe_tile`` carries the stage's
tile, and the tile enters the stream buffer only after a cycle in which
``rdq_probe_hit`` was low. The result cannot go stale, because a tile in the
eviction queue blocks every new fill of it at the fill side's queue check.
The wait ends without the ROP taking a fill beat, because every fill that
counts for ``rdq_probe_hit`` finishes its reads on its own (Fill path,
Request handling).

Write tracker
~~~~~~~~~~~~~

The tracker finds the L2 port of each sector write from its address and the
slice's ``interleave`` input, using the interleave table of the interface
specification (Switch). Completions of one port arrive in the order of this
slice's writes to that port, so a port has finished a given write once it has
reported as many completions as the slice had written to it up to that write.

Tiles are numbered in pack order (6 bits, modulo 64), and the number is
stored as the queue entry's target. While a tile's sectors leave the pins
the tracker counts its writes to each port (3 bits a port). After its last
sector it writes these counts to a record, one of 32 used in order. The
packer marks the last sector of a tile for this purpose.

The oldest tile that is not yet complete is checked against eight 9-bit
credits, one for each port. Each credit adds the port's completions and
subtracts the port's writes through that tile, so it is negative exactly
while one of those writes is outstanding. The tile's record is subtracted in
one cycle. The tile is complete in a later cycle in which no credit is
negative, and then the next record is loaded. A tile therefore waits for
every earlier write on every port, which includes the ports that it used.
The check takes two cycles a tile, which is as fast as one-sector tiles
arrive.

=================== ===== ==================================================
register            bits  use
=================== ===== ==================================================
pack count          6     number of the next tile to enter the stream buffer
issue count         6     tiles whose last write has left the pins
complete count      6     tiles whose writes are all done
credit (8)          9     completions minus writes through the checked tile
tile writes         24    writes of the tile on the pins, 3 bits a port
record (32)         24    one tile's writes per port
=================== ===== ==================================================

A tile's update may be issued when its number differs from the complete
count. Updates are issued in order, so the tile at the update pointer is
either complete or the oldest incomplete tile. At most 32 tiles of at most
6 sectors are in the queue, so a credit stays within 192 writes either side
of zero and 9 bits are enough. ``sw_wr_done`` and each accepted write are
registered in the tracker before they change a credit or a count, which
keeps ``sw_wr_ready`` off these paths. No adder in the tracker is wider than
9 bits.

Size table
~~~~~~~~~~

Each tile has a 4-bit code in one of two banks.

========= ============== =================================
item      bits of tile   use
========= ============== =================================
bank      ``tile[0]``    selects one of the two macros
word      ``tile[12:5]`` macro address, 0 to 255
nibble    ``tile[4:1]``  code *n* at word bits 4n+3 to 4n
========= ============== =================================

Both macros' outputs are captured in every cycle. An update is a
read-modify-write of its word, and updates are done one at a time, so a
second update of any word waits for the first one's write. Cycle 0 is the
cycle in which ``upd_valid`` and ``upd_ready`` are high.

====== ===================================== =====================================
cycle  update                                lookup
====== ===================================== =====================================
0      accepted into the update register     accepted into the lookup register
1      word read, unless a lookup uses the   word read, unless an update of the
       bank in this cycle                    same word is between read and write
2      word on the macro output              word on the macro output
3      captured word with the new code is    captured word, nibble selected
       written, unless a lookup uses the
       bank (then held and written later),
       ``upd_done`` high in the write cycle
4      next update can be accepted           ``lk_rsp_valid`` and ``lk_rsp_code``
====== ===================================== =====================================

When a lookup and an update want one bank in the same cycle the lookup goes
first, whether the update is reading or writing. A lookup of a word whose
update has been read but not written waits until the cycle after that write,
and then reads the new word. A lookup that arrives while the update still
waits to read goes first and reads the old word. ``lk_ready`` is low while a
lookup is held, so lookups are accepted at most every second cycle, and
responses return in request order. Updates run one every 4 cycles without
conflicts.

The sweep writes zero to word *a* of both banks in cycle *a* (0 to 255).
It runs after reset and after a packet that changes the surface base.
``sweep_busy`` is high from the first cycle in reset, and from the cycle
after such a packet applies, until the 256th write. Meanwhile ``lk_ready``,
``upd_ready`` and every ready output of the slice are low.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A packet accepted in cycle 0 closes ``rop_ev_ready`` and raises
``fill_hold`` from cycle 1, which also closes ``rop_fill_req_ready``. It
applies in the first cycle from 1 on in which it is the oldest pin entry,
the eviction queue is empty and ``fill_lookups_pending`` is low. Because the
tiles ahead of it have all written their size codes by then, no tile uses the
new configuration by mistake. ``cfg_base`` and ``cfg_compress`` change at
the end of that cycle. If the base differs, ``sweep_start`` is high in the
same cycle, and ``sweep_busy`` keeps the ports closed from the next cycle
for 256 cycles. Otherwise the ports reopen in the next cycle. Note that the
fill side must raise ``fill_lookups_pending`` from the cycle after it
accepts a request, so that a fill accepted in the same cycle as the packet
is counted.

Special cases
~~~~~~~~~~~~~

================================================ ======================================================
case                                             outcome
================================================ ======================================================
two evictions of one tile                        both queued in order, the later code written last
fill probe of a tile still at the pins           hits from the cycle after its first beat
read in flight at the first write                tile held in the stage until ``rdq_probe_hit`` is low
loader and writer on one SRAM                    writer goes first, loader one cycle later
lookup and update on one bank                    lookup first
lookup of a word with an update in progress      lookup waits for the write, then reads the new word
second update of a word                          waits, updates are serial
packet with a new base                           sweep, ports closed 256 cycles
packet with the same base                        no sweep, compression setting changes only
================================================ ======================================================

Verification
------------

The testbench ``tb/unit/zc_evict_tb.sv`` instantiates the eviction side
with ``zc_fitter`` and wires it as ``zc_slice`` does. It drives the fill
side's probe, lookup and ``fill_lookups_pending`` signals itself, and models
L2 with random ``sw_wr_ready`` stalls. Each write goes to the port that the
interleave setting selects, and each port returns its completions in order
with a latency of its own, drawn again every 40 cycles, so completions leave
the ports out of write order. You build it with Verilator from the top of the
repository, giving the testbench, the eviction-side RTL, the fitter and the
macro models, and run it there so that it finds ``tests/cases``.

========================= =========================================================
plusarg                   effect
========================= =========================================================
``+fit_stall=N``          the behavioural stand-in drops ``load_ready`` in N % of cycles
``+interleave=N``         interleave setting 0 to 3 (default 0)
``+done_in_order``        completions in the order of the writes across all ports
``+verilator+seed+N``     random seed
========================= =========================================================

The testbench checks the address and data of every sector write against
``tests/cases``, the order of size-code updates, and that each update is
accepted by the size table only after all of its tile's writes and every
earlier write to the ports it used have been reported done. It also checks
the queue probe in every cycle against a
model of the queue, background lookups of settled tiles while updates of
neighbouring tiles run, and the table contents read back through the lookup
port after each phase.

=============================== ================================================================
phase                           pass condition
=============================== ================================================================
reset                           ports closed for 256 cycles of sweep
mixed and edge sets             all 512 tiles written and recorded with stalls on every side
repeated tile                   six evictions of one tile, the last code read back
packet behind tiles             applies only after the queue drains and lookups finish, then sweeps
compression disabled            24 raw tiles, 288 beats in 288 cycles, no sweep for the same base
read in flight                  no write of the held tile until the read is released
workload rate                   128 tiles accepted in at most 772 cycles
three-sector tiles              60 two-plane tiles with W = 4, 360 beats within 12 cycles of 360
=============================== ================================================================

Results
~~~~~~~

The testbench was run with ``zc_fitter`` and with a behavioural stand-in
for it that can stall ``load_ready``, with completions in order per port.

======================= ============== ========== ======= ==============================================
fitter                  option         interleave seeds   result
======================= ============== ========== ======= ==============================================
``zc_fitter``           none           0 to 3     1 to 4  pass, 6.00 cycles a tile, 360 beats in 360 to 363 cycles
stand-in                0 % stalls     0 to 3     1 to 3  pass, 6.00 cycles a tile, 360 beats in 360 cycles
stand-in                30 % stalls    0 to 3     1 to 3  pass (rate checks skipped)
``zc_fitter``           issue order    0, 3       1       pass
======================= ============== ========== ======= ==============================================

With the previous tracker, which compared a single count of completions
with the running write count, every run with completions in order per port
fails. Between 185 and 304 size codes were issued early in each run (for
example tile 185 with 2 of its 3 writes done), and the runs in issue order
pass.
