Models
======

Two kinds of model stand beside the RTL. The codec reference model encodes
and decodes tiles bit-exactly and generates the tile cases that the
testbenches load. Two Murphi models check the memory ordering of one slice:
a message model of its traffic to two L2 ports, and a cycle model of the
pipeline that reads the size table and writes it later. You run all of them
with ``model/run_models.sh`` (``make model``), which takes about two and a
half minutes on four threads and fails on any error.

Codec reference model
---------------------

``model/zc_ref.py`` follows the plane fit, the compressed stream and the
sector split of the interface specification (Tile and sector formats). It
uses the Python standard library only.

========================================= ===================================================
function                                  result
========================================= ===================================================
``encode(samples, compress_enable=True)`` size code, plane count P, width code, stream as
                                          an integer, list of 256-bit sectors
``decode(sectors, size_code)``            the 64 samples
``fit(samples)``                          planes, kept plane, class and residual of every
                                          sample, planes ``None`` when one is uncovered
``tile_to_vector``, ``vector_to_tile``    1,536-bit tile vector and samples
========================================= ===================================================

A raw tile (uncovered after four planes, or compression disabled) gives
size code 0, plane count 0, width code 0, a zero stream and its six beats as
sectors.

The sector count is n = ceil((R + 64W) / 256). For P = 3 and W = 2 that is
2 sectors (482 bits), while the sector table of the interface specification
gives 3. The model, the case files and the packer use 2, so the table entry
must be corrected.

``model/test_ref.py`` checks the sector table, eight hand-computed tiles
(constant, ramps, a falling ramp across the wrap, class 1 residuals, second
planes anchored at x = 7 and at (7, 7), compression disabled, a random raw
tile) and round-trips 5,000 random tiles that reach every (P, W) pair and raw.
``model/gen_cases.py`` writes the three case sets under ``tests/cases``,
whose README gives the file format and the contents of each set. Rerun it
after any change of the model and commit its output with the change.

Ordering models
---------------

Both models live in ``model/murphi`` and are checked with rumur. The script
generates the checker, compiles it with ``gcc -O2 -mcx16`` and runs it, with
four threads unless ``MODEL_THREADS`` says otherwise. It installs the
``rumur`` package when the command is missing. Build output goes to
``build/murphi``.

Each model runs a bounded session of the ROP: a fixed number of evictions,
fills and configuration packets, whose order, tiles, codes and packet
contents the checker chooses freely, as it does every delay of the switch and
L2. Idle fields are undefined, so states that differ only in dead data are
merged and any read of a dead field is an error.

Every model checks these properties:

- data: a fill returns the sectors and size code of one eviction, never a
  mix, and never older than the last eviction of its tile accepted before it;
- order: fills return in the order in which they were accepted;
- ownership: a sector-buffer entry belongs to one fill from its reservation
  to the fill's return, and a response finds its entry waiting for it;
- configuration: every sector write uses the surface base in force when its
  tile was accepted;
- table: a tile with nothing queued holds the size code of its newest
  eviction;
- deadlock: every session drains.

An unexpected message (a write done with no write outstanding, a response to
an idle entry, a second beat without its first, a lookup response or
update completion that nobody waits for) is an error.

Deadlock is found as stuttering, a state whose every successor is itself. A
finished session toggles a flag so that it never stutters. This is
equivalent to a liveness check here because every other transition makes
progress, and it is more than ten times faster than rumur's liveness proof.

Message model
~~~~~~~~~~~~~

``messages.m`` holds one slice with its eviction queue, packer, write
tracker, size table, request FIFO, read issue and 16-entry sector buffer
reduced to three entries, a write network, a read-request network and a
response network, and two L2 ports. Each step is one message or one action
of one unit.

============= ===========================================================
item          size
============= ===========================================================
tiles         2, whose sectors start on different L2 ports
evictions     2, each of any tile, code 1 or 2, or code 0 with compression
              disabled
fills         2, each of any tile
packets       1, with either base and either compression setting
L2 ports      2, sector *s* of tile *t* at port (base + *t* + *s*) mod 2
sectors       1 for code 1, 2 for codes 0 and 2
============= ===========================================================

Each network keeps order per port, as the switch does between one slice
and one port, and the response network keeps a response's two beats
together. An L2 port applies a write with its second beat, reports it done,
and answers a read with the data that it holds when it accepts the read.
The size table answers lookups and updates in any order against each other,
because the pipeline model checks their timing. The write tracker counts
completions per port and issues a tile's update once every port has
reported all writes sent to it up to that tile's last sector, as the
eviction side's tracker does.

Pipeline model
~~~~~~~~~~~~~~

``pipeline.m`` takes one rule per clock cycle. The rule's parameters are the
inputs of the cycle: a tile or packet from the ROP, a fill request, the
fitter handing over a tile, the switch landing a write or a read at L2 or
delivering a response beat, and the ROP taking a fill. Every decision is
made from the registers at the start of the cycle. It models two tiles in
one word of size-table bank 0, two evictions, two fills, one packet and
three sector-buffer entries, and it has these tables: the eviction queue with
its update state, the size-table update and lookup registers and stages, the
request FIFO with each request's lookup stage, the sector buffer, and the
writes, reads and responses in the switch.

============================================== =====================================
step                                           timing in the model
============================================== =====================================
eviction's first beat accepted                 edge 0, probe hits from cycle 1
fill accepted                                  edge 0, may pass its check in cycle 1
queue check passed, lookup register loaded     edge *c*, counts for the read probe
                                               from cycle *c* + 1
lookup read, output, capture, response         cycles *c* + 1 to *c* + 4
packer's first beat                            after a cycle with the read probe low,
                                               then one beat a cycle
write done                                     on the pins the cycle after L2 takes
                                               it, counted the cycle after that
update requested, accepted                     the cycle after the count reaches the
                                               tile's mark, one update at a time
update read, output and capture, write         three cycles, the queue entry removed
                                               at the write's edge
bank conflict                                  the lookup read goes first, the update
                                               read or write is held
lookup of a word between update read and write waits until the cycle after the write
============================================== =====================================

A fill may pass its check in the cycle after its acceptance, one cycle
earlier than the fill path allows. This is the tighter case for the race
with an eviction accepted in the same cycle, which the model requires to
return the new data.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model has no cycle timing, no fitter and a single slice, so the
round-robin arbitration between slices, the interleave settings and a reset
during traffic are not checked. A raw tile is two sectors, a run has one
packet (a retired surface is never read again), and fill beats, kinds and
tags are not modelled.

The pipeline model has a single L2 port. Writes land and reads are answered
in issue order, which leaves completion out of order across ports to the
message model. ``sw_wr_ready`` and ``sw_rd_ready`` are always high, a tile is
its first beat only, the sweep takes one cycle, bank 1 and compression
disable are left out, and the queue and request FIFO never fill.

Decisions
~~~~~~~~~

These choices were made where the specification is silent or where the model
has to abstract:

- A fill may return the data of an eviction of its tile accepted after the
  fill but before its size-code lookup (see Findings). The model checks that
  rule, so ``STRICT`` is false.
- A lookup and an update of the same word that want the bank in one cycle
  are ordered like different words: the lookup goes first.
- A fill and an eviction's first beat accepted in the same cycle count the
  eviction as ahead of the fill.
- A raw tile stands at two sectors and the codes at 0 to 2, which keeps a
  stale code from reading the right number of sectors.
- Four threads keep each run well under five minutes. Neither model had to
  be cut down further.

Findings
~~~~~~~~

The interface specification says that a fill returns the data of the last
eviction of its tile accepted before the fill. The design returns newer
data when an eviction of the tile is accepted while the fill still waits for
its queue check, because the check holds the fill until every queued
eviction of the tile has written its size code (``strict_fill_data``). Letting
the fill pass younger evictions does not help: their first write does not
wait for a fill that has not passed its check, so the fill still sees the
new sectors (``age_compare``). The rule should read: a fill returns the data
of the last eviction of the tile accepted before it, or of a later one
accepted before its size-code lookup, and never a mix.

A single count of write completions lets a completion on one port stand in
for a write still in flight on another, so a size code can be written before
its own sector reaches L2 (``popcount_write_done``). The tracker must count
per port, which needs the slice's ``interleave`` input. That input is not
yet in the slice port table of the interface specification.

The queue entry must stay until the size-code write. If it leaves when the
update is requested, a fill's lookup goes first and reads the old code
(``pipeline_queue_released_at_request``, the case of design review R1).
While it stays, the rule that a lookup waits for an update of its word is
not needed (``pipeline_lookup_no_wait`` passes). That rule protects only a
queue entry that leaves at the update's read, and the model fails only when
both are relaxed.

Updates must run one at a time. An update register that takes the next
update in the cycle its holder reads lets the second update of a word read
it before the first one's write, and the neighbour's code is lost
(``pipeline_second_update_no_wait``).

The read probe must count a fill from its queue check. Counting from
acceptance deadlocks an eviction and a fill of one tile behind a packet
(``reads_counted_from_acceptance``). Lookup first is not needed for
correctness (``pipeline_update_first`` passes).

Testbench cases
~~~~~~~~~~~~~~~

Each counterexample gives a directed case for the slice testbench. The
names are those of the mutants without the ``pipeline_`` prefix. Cycle 0 is
the cycle of the first accepted request.

=========================================== ======================================================== ==========================================
case                                        stimulus                                                 expected
=========================================== ======================================================== ==========================================
``model_strict_fill_data``                  fill of tile A in cycle 0, eviction of A in cycle 1      the eviction's data, whole
``model_popcount_write_done``               eviction of A then B on different ports, A's write held  fill of A waits for A's write, new data
                                            at its L2 port while B's completes, fill of A after it
``model_update_before_write_done``          eviction of A, its write done held until cycle 30, fill  fill waits for the done, new data
                                            of A in cycle 8
``model_fill_skips_queue_check``            eviction and fill of A in the same cycle                 new data
``model_write_skips_read_check``            fill of A, eviction of A three cycles later, the fill's  old data, whole, eviction written after
                                            reads held at L2 until the eviction could have written   the fill's last response
``model_queue_released_at_request``         eviction of A, fills of A in every cycle from its last   every fill returns the new data
                                            write done to the size-code write plus 2
``model_second_update_no_wait``             evictions of A and B in one size-table word (tiles 0     both codes read back, both fills correct
                                            and 2), their completions one cycle apart
``model_packet_skips_queue``                eviction of A, packet with a new base in the next cycle  A written at the old base
``model_packet_skips_lookups``              fill of A and a packet with a new base in one cycle      fill reads A's code before the sweep
``model_buffer_overbooked``                 three raw fills back to back                             the third waits for entries, all correct
``model_fill_out_of_order``                 two fills, the first one's responses held                fills return in request order
``model_responses_interleaved``             reads of one slice to two ports answered together        each response's beats arrive together
``model_reads_counted_from_acceptance``     eviction of A, fill of A, packet, back to back           no hang, fill returns the new data
=========================================== ======================================================== ==========================================

Mutants
~~~~~~~

``model/run_models.sh mutants`` makes each mutant as a copy of a model under
``build/murphi/mutants`` and checks that it fails with the listed error, or
passes where that is the point. You can name mutants after ``mutants`` to run
only those. With more than one thread the checker can report a different
counterexample, so the traces below come from ``MODEL_THREADS=1``, which
gives the shortest one.

A trace step is one message in the message model and one cycle in the
pipeline model. The whole list takes about 5 minutes on four threads and
about 45 minutes on one.

============================================ ==================================================== =============================================
mutant                                       change                                               error, trace steps
============================================ ==================================================== =============================================
``popcount_write_done``                      one completion count for all ports                   size code of another eviction, 20
``update_before_write_done``                 update issued without waiting for completions        size code of another eviction, 14
``fill_skips_queue_check``                   fill passes its check with its tile queued           data older than an eviction before it, 14
``write_skips_read_check``                   first write ignores the read probe                   size code of another eviction, 18
``packet_skips_queue``                       packet applies with tiles queued                     sector written under a later configuration, 4
``packet_skips_lookups``                     packet applies with lookups pending                  size code of another eviction, 19
``buffer_overbooked``                        reservation ignores the free entries                 entry reserved twice, 8
``fill_out_of_order``                        any complete fill may return                         fill returned out of order, 25
``responses_interleaved``                    another response may come between two beats          response beat inside another response, 10
``reads_counted_from_acceptance``            read probe counts a fill from acceptance             deadlock, 3
``strict_fill_data``                         ``STRICT`` true                                      not the newest eviction before it, 17
``age_compare``                              ``STRICT`` and ``AGE_COMPARE`` true                  not the newest eviction before it, 17
``pipeline_update_before_write_done``        update requested without waiting for completions     size code of another eviction, 21
``pipeline_fill_skips_queue_check``          fill passes its check with its tile queued           data older than an eviction before it, 15
``pipeline_write_skips_read_check``          first write ignores the read probe                   size code of another eviction, 15
``pipeline_second_update_no_wait``           ``ONE_UPDATE`` false                                 table invariant, 13
``pipeline_queue_released_at_request``       probe misses a tile from its update request on       size code of another eviction, 21
``pipeline_queue_released_at_read``          probe misses a tile from its update's read on        passes
``pipeline_released_at_read_lookup_no_wait`` as above, and a lookup ignores an update of its word size code of another eviction, 23
``pipeline_lookup_no_wait``                  a lookup ignores an update of its word               passes
``pipeline_update_first``                    ``LOOKUP_FIRST`` false                               passes
``pipeline_packet_skips_queue``              packet applies with tiles queued                     sector written under a later configuration, 4
``pipeline_packet_skips_lookups``            packet applies with lookups pending                  sweep with a table access in flight, 2
``pipeline_buffer_overbooked``               reservation ignores the free entries                 entry reserved twice, 9
``pipeline_reads_counted_from_acceptance``   read probe counts a fill from acceptance             deadlock, 2
============================================ ==================================================== =============================================

Results
~~~~~~~

The runs below used four threads on the shared 15-core machine.

=================================== ============ =========== ============
model                               states       rules fired time
=================================== ============ =========== ============
``messages.m``                      10,773,407   47,199,674  56 s
``pipeline.m``                      1,716,388    9,258,792   78 s
``pipeline.m``, two words           1,728,336    9,307,864   71 s
``messages.m``, 1 tile, 3 evictions 1,702,941    6,259,406   7 s
=================================== ============ =========== ============

Neither model found an error. The last two rows are one-off runs with the
constants changed (``SAME_WORD`` false, and ``TILES`` 1 with ``EVICTIONS`` 3)
and are not part of the script. A rumur liveness proof of the pipeline model
took 10 minutes and was replaced by the stuttering check.
