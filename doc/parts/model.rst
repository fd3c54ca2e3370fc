Models
======

Two kinds of model stand beside the RTL. The codec reference model encodes
and decodes tiles bit-exactly and generates the tile cases that the
testbenches load. Two Murphi models check the memory ordering of one slice:
a message model of its traffic to two L2 ports, and a cycle model of the
pipeline that reads the size table and writes it later. You run all of them
with ``model/run_models.sh`` (``make model``), which takes about 15 minutes
on three threads and fails on any error.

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
2 sectors (482 bits).

``model/test_ref.py`` checks the sector table, eight hand-computed tiles
(constant, ramps, a falling ramp across the wrap, class 1 residuals, second
planes anchored at x = 7 and at (7, 7), compression disabled, a random raw
tile) and round-trips 5,000 random tiles that reach every (P, W) pair and raw.
``model/gen_cases.py`` writes the three case sets under ``tests/cases``,
whose README gives the file format and the contents of each set. Rerun it
after any change of the model and commit its output with the change.

Ordering models
---------------

Both models live in ``model/murphi`` and are checked with rumur (Debian's
``rumur`` package). The script generates the checker, compiles it with
``gcc -O2 -mcx16`` and runs it, with four threads unless ``MODEL_THREADS``
says otherwise, and prints each model's state count and run time. It
installs the package with ``apt-get`` when the command is missing. Build
output goes to ``build/murphi``.

Each model runs a bounded session of the ROP: a fixed number of evictions,
fills and configuration packets, whose order, tiles, codes and packet
contents the checker chooses freely, as it does every delay of the switch and
L2. Idle fields are undefined, so states that differ only in dead data are
merged and any read of a dead field is an error.

Both models follow the slice as built in four rules:

- write completions come back per L2 port on ``sw_wr_done``, and a port's
  completions come in the order of the slice's writes to it;
- a tile's size code is written only after every port has reported all of
  the slice's writes up to the tile's last sector;
- an eviction's first write waits until no fill of its tile that has passed
  its queue check still has a sector to receive;
- a change of surface base sweeps the table to raw, and while the sweep
  runs no tile, fill or packet is accepted, no lookup or update uses the
  table and no read response is taken.

Every model checks these properties, each as an assertion at the step where
it can first be seen:

=============================== ===================================================================
property                        error when it fails
=============================== ===================================================================
data                            ``fill returned a mix of evictions``, ``fill read the size code of
                                another eviction``, ``fill returned data older than an eviction
                                before it``
order                           ``fill returned out of order``
read cover                      ``sector read before the size code that covers it was written``
                                (L2 answers a read with a sector whose eviction has not yet
                                written its size code)
write before code               ``size code written before its sectors reached L2``
eviction order                  ``sector overwritten by an older eviction``, ``size code written
                                ahead of an older eviction of its tile``
surface                         ``fill looked up a size code of another surface``, ``sector
                                written under a later configuration``
ownership                       ``entry reserved twice``, ``entry owned by another fill``, the
                                ``entries counted`` and ``entry owned by a reading fill``
                                invariants
table                           invariant ``drained tile holds its newest eviction``
deadlock                        every session drains
=============================== ===================================================================

An unexpected message (a response to an idle entry, a second beat without
its first, a lookup response or update completion that nobody waits for) is
an error.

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
sweep         one step a tile
============= ===========================================================

Each network keeps order per port, as the switch does between one slice
and one port, and the response network keeps a response's two beats
together. An L2 port applies a write with its second beat, reports it done,
and answers a read with the data that it holds when it accepts the read.
The size table answers lookups and updates in any order against each other,
because the pipeline model checks their timing. The write tracker keeps, for
each tile, the number of writes sent to each port up to its last sector, and
issues the tile's update once every port's completion count has reached it.
That is the same condition as the credits of the slice's tracker, without
its cycle timing.

Pipeline model
~~~~~~~~~~~~~~

``pipeline.m`` takes one rule per clock cycle. The rule's parameters are the
inputs of the cycle: a tile or packet from the ROP, a fill request, the
fitter handing over a tile, the switch landing a write at each of two L2
ports, landing a read or delivering a response beat, and the ROP taking a
fill. Every decision is made from the registers at the start of the cycle.
It models two tiles in one word of size-table bank 0, two evictions, two
fills, one packet and three sector-buffer entries, and it has these tables:
the eviction queue with its update state, the packer's clear flag, the write
tracker, the size-table update and lookup registers and stages, the sweep,
the request FIFO with each request's lookup stage, the sector buffer, and
the writes of each port, the reads and the responses in the switch.

The write tracker is the slice's own. A write is registered when its second
beat leaves the slice, and counted against its port in the next cycle. The
tile's last write stores the counts as the tile's record. The oldest issued
record is loaded into the per-port credits, which completions raise, and the
tile completes when no credit is negative. The update of the oldest packed
tile is released once the complete count differs from its pack number.

============================================== =====================================
step                                           timing in the model
============================================== =====================================
eviction's first beat accepted                 edge 0, probe hits from cycle 1
fill accepted                                  edge 0, may pass its check in cycle 1
queue check passed, lookup register loaded     edge *c*, counts for the read probe
                                               from cycle *c* + 1
lookup read, output, capture, response         cycles *c* + 1 to *c* + 4
packer's clear flag                            set at the end of a cycle with the read
                                               probe low, first beat the next cycle,
                                               then one beat a cycle
write registered, counted                      the cycle after it leaves, the next edge
write done                                     on the port's pin the cycle after L2
                                               takes it, registered the cycle after
                                               that, credit raised at the next edge
tile record loaded, tile complete              one edge each, complete count raised
                                               at the second
update accepted                                in the cycle after the complete count
                                               passes the tile, one update at a time
update read, output and capture, write         three cycles, the queue entry removed
                                               at the write's edge
bank conflict                                  the lookup read goes first, the update
                                               read or write is held
lookup of a word between update read and write waits until the cycle after the write
sweep                                          one word a cycle for two cycles after
                                               the packet applies
============================================== =====================================

A fill may pass its check in the cycle after its acceptance, one cycle
earlier than the fill path allows. This is the tighter case for the race
with an eviction accepted in the same cycle, which the model requires to
return the new data.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The models check ordering, not data. A sector is the number of the
eviction that wrote it, so widths, the compressed stream, the decoder, fill
beats, kinds and tags are left out, and so are the fitter's timing (it
hands over a tile at any cycle) and the ROP's back-pressure on fills.

=========================== ================================ ====================================
item                        slice as built                   models
=========================== ================================ ====================================
slices                      8, sharing the switch            1, so arbitration between slices is
                                                             not checked
L2 ports                    8, selected by ``interleave``    2, sector *s* of tile *t* at port
                                                             (base + *t* + *s*) mod 2; the
                                                             interleave settings are not modelled
tiles                       8,192 in 256 words of 2 banks    2, in one word of bank 0 (pipeline
                                                             model: two words with ``SAME_WORD``
                                                             false); bank 1 is left out
sectors a tile              1 to 3 compressed, 6 raw         1 or 2; raw stands at 2
evictions, fills, packets   unbounded                        2, 2 and 1 a session, so a retired
                                                             surface is never read again
eviction queue, tracker     32 entries, 32 records           never fill
request FIFO                8                                never fills
sector buffer               16 entries                       3
sweep                       256 cycles                       2 cycles (pipeline), 2 steps
                                                             (messages)
switch delays               1 to 5 stages and L2 queues      any, order kept per port
write completion            several cycles after L2          the cycle after L2 takes the write
                                                             (pipeline), any later step
                                                             (messages)
reads and responses         per port, any order back         pipeline model: one port, in issue
                                                             order; messages: per port
``sw_wr_ready``,            back-pressure                    always high (pipeline), free
``sw_rd_ready``                                              (messages)
lookup request              request register, then table     one register
                            register
reset                       at any time                      only at the start
compression disable         packet bit                       messages only
=========================== ================================ ====================================

The pipeline model's fills read from one in-order port, which leaves reads
completing out of order across ports to the message model. The write
completion of the pipeline model is the earliest that the slice's pins can
see, which is the tightest case for the size code. The top's switch adds at
least two cycles to it and is not modelled.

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
- A size code is covered once its eviction's code write has happened. The
  codes of a reset or a sweep cover the sectors that L2 held before.

Findings
~~~~~~~~

Both models pass with the four rules as the RTL builds them, so no
counterexample points at the RTL. Holding read responses during the sweep
is not needed for ordering: the models pass without it
(``responses_in_sweep``, ``pipeline_responses_in_sweep``).

The interface specification says that a fill returns the data of the last
eviction of its tile accepted before the fill. The design returns newer
data when an eviction of the tile is accepted while the fill still waits for
its queue check, because the check holds the fill until every queued
eviction of the tile has written its size code (``strict_fill_data``). Letting
the fill pass younger evictions does not help: their first write does not
wait for a fill that has not passed its check, so the fill still sees the
new sectors (``age_compare``). The interface specification states the rule
that the design keeps: a fill returns the data of the last eviction of the
tile accepted before it, or of a later one accepted while it waits, and
never a mix.

A single count of write completions lets a completion on one port stand in
for a write still in flight on another, so a size code can be written before
its own sector reaches L2 (``popcount_write_done``). The tracker counts per
port, and so does the pipeline model's copy of it. Counting every write
against one port fails the same way (``pipeline_tracker_one_port``).

The queue entry must stay until the size-code write. If it leaves when the
update is accepted, a fill's lookup goes first and reads the old code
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

A fill accepted during the sweep must not look up the table before the
sweep has passed its word. With both the fill request and the lookup open
during the sweep, a fill reads a code of the old surface at the new base
(``fill_in_sweep``). A fill ahead of a packet that looks up its code after
the sweep reads a code of the new surface at the old base
(``packet_skips_lookups``).

Testbench cases
~~~~~~~~~~~~~~~

The slice testbench's run ``+test=model +seed=11`` replays the
counterexamples of the properties added with the slice's own tracker, read
probe and sweep. Each case sets up the race that the trace shows, with L2
holds long enough that the wrong order would be seen at the ROP port. Seed 11
gives interleave 2, under which the cases find tiles whose first two
sectors sit at different ports. The run fails when no such tile exists.

=============================== ========================================== ==========================================
case                            stimulus                                   counterexample it replays
=============================== ========================================== ==========================================
``model_read_before_code``      fill of a two-sector tile, eviction of it  ``write_skips_read_check``: the first
                                5 cycles later, the fill's sector 1 held   write lands before the fill's read
                                at its port for 80 cycles
``model_code_before_writes``    eviction of a two-sector tile with the     ``update_before_write_done``,
                                write to sector 0's port, then sector 1's, ``pipeline_tracker_one_port``: the code
                                held for 200 cycles, fill 8 cycles later   is written while one port's write is out
``model_overwritten_by_older``  two evictions of a tile back to back with  ``writes_interleaved``: the older
                                every write reaching L2 150 cycles late,   eviction's sector lands last
                                fill 20 cycles later
``model_code_order``            two-sector eviction with sector 1 held for ``updates_out_of_order``: the later
                                200 cycles, one-sector eviction of the     code is overwritten by the earlier
                                tile, fills behind both
``model_retired_surface``       fills of a compressed tile offered in      ``fill_in_sweep``: a fill reads a code
                                every cycle from a change of base on, then of the old surface
                                an eviction under the new base
=============================== ========================================== ==========================================

The earlier counterexamples have their cases in other runs: the size code
behind late writes in ``late_writes``, the first write behind a held read
in ``held_read``, the queue entry kept until the size-code write in ``r1``,
and packets behind tiles and fills in ``r2``. The buffer reservation, fill
order, response beats, the read probe's start and the second update of a
word have no directed case; the random runs ``mixed`` and ``reset`` reach
those paths without aiming at the race.

Mutants
~~~~~~~

``model/run_models.sh mutants`` makes each mutant as a copy of a model under
``build/murphi/mutants`` and checks that it fails with the listed error, or
passes where that is the point. You can name mutants after ``mutants`` to run
only those. With more than one thread the checker can report a different
counterexample, and the traces below come from three threads.

A trace step is one message in the message model and one cycle in the
pipeline model.

============================================ ==================================================== ================================================
mutant                                       change                                               error, trace steps
============================================ ==================================================== ================================================
``popcount_write_done``                      one completion count for all ports                   size code written before its sectors, 13
``update_before_write_done``                 update issued without waiting for completions        size code written before its sectors, 6
``fill_skips_queue_check``                   fill passes its check with its tile queued           sector read before its size code, 11
``write_skips_read_check``                   first write ignores the read probe                   sector read before its size code, 23
``packet_skips_queue``                       packet applies with tiles queued                     sector written under a later configuration, 5
``packet_skips_lookups``                     packet applies with lookups pending                  size code of another surface, 8
``buffer_overbooked``                        reservation ignores the free entries                 entry reserved twice, 30
``fill_out_of_order``                        any complete fill may return                         fill returned out of order, 37
``responses_interleaved``                    another response may come between two beats          response beat inside another response, 33
``reads_counted_from_acceptance``            read probe counts a fill from acceptance             deadlock, 3
``strict_fill_data``                         ``STRICT`` true                                      not the newest eviction before it, 26
``age_compare``                              ``STRICT`` and ``AGE_COMPARE`` true                  sector read before its size code, 18
``packer_skips_older_tile``                  packer takes a tile ahead of an older one not yet    sector overwritten by an older eviction, 13
                                             started
``updates_out_of_order``                     an update may issue ahead of an older one            size code written ahead of an older eviction, 31
``fill_in_sweep``                            fills accepted and looked up during the sweep        size code of another surface, 5
``responses_in_sweep``                       responses taken during the sweep                     passes (not run on this version)
``pipeline_update_before_write_done``        update released without the complete count           size code written before its sectors, 10
``pipeline_popcount_write_done``             tile complete on the sum of the credits              size code written before its sectors, 16
``pipeline_tracker_one_port``                every write counted against port 0                   deadlock, 8
``pipeline_fill_skips_queue_check``          fill passes its check with its tile queued           data older than an eviction before it, 15
``pipeline_write_skips_read_check``          clear flag set without the read probe                sector read before its size code, 10
``pipeline_fill_in_sweep``                   fills accepted and looked up during the sweep        passes, 4,190,919 states: the two-cycle sweep
                                                                                                  ends before such a fill looks up
``pipeline_second_update_no_wait``           ``ONE_UPDATE`` false                                 table invariant (not run on this version)
``pipeline_queue_released_at_request``       probe misses a tile from its update's acceptance on  wrong data (not run on this version)
``pipeline_queue_released_at_read``          probe misses a tile from its update's read on        passes (not run on this version)
``pipeline_released_at_read_lookup_no_wait`` as above, and a lookup ignores an update of its word wrong data (not run on this version)
``pipeline_lookup_no_wait``                  a lookup ignores an update of its word               passes (not run on this version)
``pipeline_update_first``                    ``LOOKUP_FIRST`` false                               passes (not run on this version)
``pipeline_packet_skips_queue``              packet applies with tiles queued                     sector written under a later configuration
                                                                                                  (not run on this version)
``pipeline_packet_skips_lookups``            packet applies with lookups pending                  sweep with a table access in flight (not run on
                                                                                                  this version)
``pipeline_buffer_overbooked``               reservation ignores the free entries                 entry reserved twice (not run on this version)
``pipeline_reads_counted_from_acceptance``   read probe counts a fill from acceptance             deadlock (not run on this version)
``pipeline_responses_in_sweep``              responses taken during the sweep                     passes (not run on this version)
============================================ ==================================================== ================================================

The rows marked as not run keep the outcome that the list expects. They
were run on the models before the slice's tracker, clear flag and sweep were
added, and a full list takes well over an hour on three threads, since each
passing pipeline mutant explores the whole model.

Results
~~~~~~~

The runs below are ``make model`` with ``MODEL_THREADS=3`` on the shared
15-core machine, on the models of the commit that added this table.

=================================== ============ =========== ============
model                               states       rules fired time
=================================== ============ =========== ============
``messages.m``                      10,855,235   47,367,302  142 s
``pipeline.m``                      4,189,951    26,017,957  718 s
=================================== ============ =========== ============

Neither model found an error. The pipeline model grew from 1,716,388 states
with the second L2 port and the slice's tracker, and its run time from
about a minute, so run it on its own when you change it. A rumur liveness
proof of the pipeline model took 10 minutes before these changes and was
replaced by the stuttering check.
