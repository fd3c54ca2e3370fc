Sector switch
=============

The switch (``zc_switch``) connects the eight slices' switch ports to the
eight L2 ports. It contains three networks and a completion path:

- the write network, 128-bit beats from each slice to the port that the
  interleave setting selects;
- the read request network, one 32-bit transfer (address and tag) per read;
- the response network, 128-bit beats from each port back to the slice named
  in ``l2_rsp_tag[6:4]``;
- the completion path, one pulse per accepted write back to its slice.

Every network is built the same way. A register stage sits next to each
source's pins, a link of 2-entry FIFOs runs along the spine to the far end,
and the far end arbitrates next to the destination's pins.

======================= ===============================================================
module                  contents
======================= ===============================================================
``zc_switch``           port decode, packing, reset gating of the readies
``zc_sw_requests``      slice-side FIFOs, spine links, port merges and port FIFOs (write and read)
``zc_sw_responses``     port-side FIFOs, per-slice merges at each spine end, links, slice merges
``zc_sw_done``          completion pulses from the ports to the slices
``zc_sw_link``          a chain of one to three 2-entry FIFOs
``zc_sw_merge``         round-robin arbiter and one-hot select
``zc_sw_arbiter``       round-robin arbiter that holds its owner between two beats
``zc_sw_fifo``          2-entry FIFO with a registered ready
``zc_sw_output``        2-entry buffer whose outputs come from a register
``zc_sw_route``         interleave decode
======================= ===============================================================

Structure
---------

Each slice's write and read requests enter a 2-entry FIFO next to its pins,
after the port number has been decoded from the address. The FIFO gives
``slice_wr_ready`` and ``slice_rd_ready`` straight from a register. Its head
is steered to one of two links by bit 2 of the port number, so that ports 0
to 3 are reached through the west link and ports 4 to 7 through the east
link. Each link ends next to its port group, where one arbiter per port
chooses among the eight links of that side whose head is addressed to it.
The winner is loaded into a 2-entry output buffer whose head register
drives the L2 pins directly, so the late ``l2_wr_ready`` and
``l2_rd_ready`` only reach logic next to the port. The port number within
the side is decoded to one hot before the link, and the slice number of a
response on entry, so every arbiter's requests come straight from a
register. The
port register also keeps the number of the slice that sent the beat, which
becomes ``l2_rd_tag[6:4]`` for reads and selects the completion for writes.

Responses enter a FIFO next to each port, which gives ``l2_rsp_ready`` from
a register. At each spine end a 4-input merge per slice chooses among the
four ports of that side and feeds that slice's link. The last stage of each
response link stands next to the slice, where a 2-input merge chooses
between the west and east links and loads an output buffer whose head
register drives the ``slice_rsp_*`` pins, so the slice sees its response
inputs early in the cycle.

When a port accepts a write's second beat, a pulse is registered next to the
port and carried to the slice through as many registers as that slice's
response link has, so ``slice_wr_done`` is driven from a register next to
the slice.

Every ready and valid between stages comes from a register. No cycle holds
more than one stretch of spine wire, and at most one arbitration.

Each FIFO slot is clock-gated through ``zc_clock_gate``, with ``scan_en``
as the gates' test enable. A slot's gate opens on a push into that slot, so
its enable depends on the input side only. The FIFO's output is a 2:1
select of its two slots by the read pointer. The pointer is kept in one
copy for each group of 16 output bits (``read_select``), next to the
selects that it steers, because a single pointer register driving some 160
selects through its buffer tree left the next stage's registers with no
margin (flat timing of run rt19, functional mode at SS: -59.4 ps, from a
spine FIFO's ``read_slot`` to the L2 write egress head register). At the L2
ports that select took about 200 ps of the 329 ps that the output budget
leaves, so the port buffer (``zc_sw_output``) keeps a head register on the
pins and a spare register behind it.

Two kinds of stage take their enable from a port: the response ingress
FIFOs (``l2p*_rsp_valid``) and the write and read port buffers
(``l2p*_wr_ready``, ``l2p*_rd_ready``). They are built with ``GATED = 0`` and
load their registers through the data path. A clock gate sits one or more
levels ahead of its registers in the tree, 110 to 140 ps earlier than the
registers' mean arrival, while the port budget counts from that mean, so a
gate enable from a port missed setup by up to 61 ps (run rt19).

Stages by distance
------------------

You can derive the link stages from the top floorplan (Top flow, Die size).
Slice column *c* (slices *c* and *c* + 4) starts at x = 45.1 + 203.1c um.
The request pins are about 52 um into the slice and the response pins
about 142 um, and about 60 um is added for the run to the spine and along
it to the port. Placed paths across the spine showed about 1.3 ps of delay
per um of buffered wire at the slow corner, so a stretch of about 300 um
between two registers leaves room in the 709 ps cycle for the registers,
the FIFO's output select and, on the first stretch of a response link, the
4-input merge. A link of *L* um therefore has ceil(*L* / 300) stages. Each
stage is a 2-entry FIFO, so a link passes one transfer a cycle whatever its
length.

========================== ========== ========== ========== ==========
link                       column 0   column 1   column 2   column 3
========================== ========== ========== ========== ==========
requests, to west ports    157 um, 1  360 um, 2  563 um, 2  767 um, 3
requests, to east ports    821 um, 3  617 um, 3  414 um, 2  211 um, 1
responses, from west ports 247 um, 1  450 um, 2  653 um, 3  857 um, 3
responses, from east ports 731 um, 3  527 um, 2  324 um, 2  121 um, 1
========================== ========== ========== ========== ==========

The counts are set in ``zc_switch`` (``REQUEST_WEST``, ``REQUEST_EAST``,
``RESPONSE_WEST``, ``RESPONSE_EAST``, two bits per column) and must follow
the floorplan if it moves. The placement script holds the stages in place:
the last stage of a request link at its spine end, the last stage of a
response link next to the slice, and stage *k* of *n* at (*k* + 1) / *n* of
the way between.

Latency
-------

Cycle 0 is the cycle in which a transfer takes place at the source pin. The
latency is the first cycle in which the transfer is valid at the destination
pin, without contention and with every ready high. For a link of *n*
stages:

============================================ ============
path                                         cycles
============================================ ============
write first beat, slice pin to L2 pin        *n* + 2
read, slice pin to L2 pin                    *n* + 2
response first beat, L2 pin to slice pin     *n* + 2
completion, L2 accept to ``slice_wr_done``   *n* + 1
============================================ ============

A write therefore reaches its port in at most 5 cycles, which the interface
allows. The second beat follows one cycle behind the first.

Arbitration
-----------

Each port arbiter is round-robin over the eight slices, and priority
moves past the winner when the winner's last beat is taken. The priority is
kept as a thermometer mask, so a choice is two find-first trees and a
select, without a carry chain. An arbiter also holds its choice while the
winner's beat waits, so an output without a register never changes while
valid. After a write's
first beat the arbiter holds that slice until its second beat has passed, so
a write's beats reach the L2 pins back to back, with a bubble only where the
slice left one. Reads are single transfers and never hold the arbiter.

Responses are arbitrated in two levels. The 4-input merge at each spine end
is round-robin over that side's ports and the 2-input merge next to the
slice alternates between the two sides, both holding their owner between a
response's two beats. With every port sending to one slice, each port gets
an equal share (one response in eight).

Order
-----

Every stage is first in first out, and each (slice, port) pair uses exactly
one path through the switch. Writes and reads from one slice to one port
therefore arrive in the order in which they left the slice, and responses
from one port to one slice in the order in which the port sent them. Nothing
is ordered between different pairs, nor between the write and read
networks. A link head that waits for a busy port also holds back later
transfers of that slice to the other ports of the same side.

The response merges assume that an L2 port sends a response's two beats with
no other response between them. Bubbles between the beats are allowed.

Reset
-----

``rst_n`` is synchronous and comes from one register of the top's reset
distribution, whose net spans the whole spine. Every FIFO, output buffer,
arbiter and completion group therefore takes it through a register of its
own, placed with it, and that register alone is timed against the long net
(a two-cycle path in the top's constraints). One edge into a reset every
ready is low, because each FIFO's ready is gated with its own copy, and
from the second edge every valid register and pointer is clear, so
``l2_*_valid``, ``slice_rsp_valid`` and ``slice_wr_done`` are low. A
transfer taken on the first edge is dropped with the rest. After ``rst_n``
rises the readies follow one edge later. Payload registers have no reset.
``interleave`` must be stable while ``rst_n`` is high.

Verification
------------

The testbench (``tb/unit/zc_switch_tb.sv``) is built and run by
``tb/unit/run_switch.sh`` into ``build/switch/``. ``SEED`` sets the random
seed. The testbench models the slices and the L2 ports and checks:

- that every write, read and response arrives at the right port or slice
  with its data, address and tag intact;
- the order of each (slice, port) pair in both directions;
- that the two beats of a write and of a response arrive together;
- one completion per accepted write, on the right bit, never before the
  accept;
- that held outputs do not change, and the valid and ready levels in reset
  (readies low from one edge into reset, valids from two).

It runs these phases:

================================= ==========================================================
phase                             pass condition
================================= ==========================================================
uncontended latency               every slice to every port, write latency at most 5 cycles
random traffic, interleave 0 to 3 random back-pressure, out-of-order responses, no error, no transfer waits over 1,000 cycles
write fairness at ports 6 and 1   all slices saturate one port, per-slice shares differ by at most 1
read fairness at port 3           shares differ by at most 8
response fairness at slices 0, 7  all ports send to one slice, shares differ by at most 4
reset in traffic                  nothing left or replayed after a reset
================================= ==========================================================

Results
-------

The testbench passes (``switch: 12 passed, 0 failed``) for seeds 1 to 6.
The longest waits in random traffic are about 50 cycles for writes, 20 for
reads and 30 for responses.

The top's synthesis in run tp11 gives 71,591 cells and 32,537 registers,
nearly all of them the switch's. Each request network has 34 link FIFOs
and each response network 34, on top of the FIFOs and buffers next to the
slices and the ports. The count is above the plan's 38,000 for the top, and
the plan gives the reasons.
