Tekapo-ZC design review
=======================

The plan was reviewed in three rounds against the requirements, by working
concrete cases through it. Each finding of the first two rounds was fixed in
the plan before the RTL was written. The third round's findings stand until
the plan takes them up. Every finding names the test or run that covers it.
Bench runs are named as ``LEVEL test=NAME`` (see the testbench guide).

First round
-----------

===== ============================================== ======== ============================================== ====================================
case  failing case                                   severity fix                                            covered by
===== ============================================== ======== ============================================== ====================================
R1    fill released after the last sector reads the  high     tile stays in the eviction queue until its     slice ``test=r1+r2``, pipeline model
      old size code during the read-modify-write              size-code write completes; a lookup of a word
                                                              being updated waits for the write
R2    packet with a new surface base changes tiles   high     packet waits until every earlier tile has      slice ``test=r1+r2``
      queued ahead of it                                      written its size code; fills use the base in
                                                              force at acceptance
R3    fill latency of 8 cycles missed with staging   high     fill staging alternates by beat; bypass to     slice ``test=workload`` and
      alternating by tile                                     the output register                            ``test=latency`` (7 cycles)
R4    two tile registers cannot hold a two-plane     high     four tile registers, two slots offset by       ``encode_cycles_per_tile``, 6.0 at
      tile every 6 cycles                                     three cycles; 6, 9 and 12 cycles for two,      both levels
                                                              three and four planes
R5    read requests share the write link             high     own read-request channel and network           top ``test=workload``, ``test=traffic``
R6    port delays against the PLL output edge, and   high     delays from the mean arrival at the port       insertion and skew script on the
      the insertion budget                                    registers; 30/420/200 ps budget                first routed pass (not run yet)
R7    control write or lock loss resets the core     high     write refused unless the core is in reset;     top ``test=ctrl_refused``,
      mid-transfer, unseen at the ports                       lock loss drops every ready and is flagged     ``test=lock_loss``
R8    reference reset alone changes the interleave   medium   core-domain copy loaded only in core reset     top ``test=ref_reset``
R9    slice cell area underestimated                 medium   core sized from synthesis grown by 24%         floorplan check of the placed slice
===== ============================================== ======== ============================================== ====================================

Second round
------------

===== ============================================== ======== ============================================== ====================================
case  failing case                                   severity fix                                            covered by
===== ============================================== ======== ============================================== ====================================
S1    fill reads L2 before the eviction it waited    high     completions (``sw_wr_done``) per L2 port;      slice ``test=late_writes``,
      for has reached it (write held in the switch)           size code written only after the tile's        eviction unit bench per-port mode,
                                                              writes are done; L2 orders reads after         messages model
                                                              accepted writes
S2    base change erases the only size codes, and    high     packet also waits until every earlier fill     slice ``test=r1+r2``; saving and
      a waiting fill reads the table after the sweep          has read its size code, new fills held; a      loading a surface's size codes
                                                              base change retires the old surface, whose     is not built (open)
                                                              tiles must be written again before use
S3    partners have no core clock                    high     clock outputs ``clk_out_*`` on the partner     top bench clocks its partners from
                                                              edges, tapped from the trunk and timed         them; constraints in place, not yet
                                                              within 50 ps of the slice clock pin beside     measured on a top clock tree (open)
                                                              each
S4    stale L2 response after a core reset taken as  high     ``rst_out_n`` exported; partners drop every    top ``test=core_reset``,
      the answer to a new read                                outstanding read while it is low               ``test=lock_loss``
S5    eviction overwrites a tile while an earlier    high     first sector write of an eviction waits for    slice ``test=held_read``
      texture read is still fetching it                       earlier reads of that tile
S6    reference reset alone retunes the PLL under a  high     control word reset only with the core in       top ``test=ref_reset``, control
      running core                                            reset; PLL inputs held                         unit bench
===== ============================================== ======== ============================================== ====================================

Third round: top clock and grid at the real die
-----------------------------------------------

This round took the plan's new Clock and Power sections for the 890.7 x
546.6 um die of run rt12, with the kit's technology LEF and DRC deck, the
top's settings and the runs rt19 and so07. Figures marked as estimates come
from ``scripts/grid_estimate.py`` with feed points laid out by hand by the
floorplan's rule, not from a flow run.

===== ============================================== ======== ============================================== ====================================
case  failing case                                   severity fix                                            covered by
===== ============================================== ======== ============================================== ====================================
T1    the trunk's 0.16 um M6 run along the spine     high     keep the rails' via stacks out of a band       run rt20: the trunk ran wide only
      passes under an M7 strap pair every 10.8 um.            along the spine's centre line, or run the      down the west column, with no gain;
      The M2-to-M7 via stacks put an M6 pad                   spine part at the default width with double    it routes at the default width from
      0.032 um high at every rail under the pair,             spacing and count it so. Only the 230 um M7    rt22 on (a row-free band is left
      0.27 um apart, and a 0.16 um wire with                  run down the west column gains as planned      open)
      0.072 um to each pad needs 0.304 um, so no
      M6 track passes
T2    insertion and spread are now to be judged      high     judge insertion as the latest late arrival     flat timing (make flat-top) judges
      without the 5% OCV, though the requirements             and spread with OCV and the common-path        both without the derate and prints
      set both targets at SS with OCV. rt19's                 credit of the common trunk (the timer's        the derated figures beside them;
      172.3 ps spread reads about 98 ps with the              skew over both levels). Print nominal          open
      derate taken out, a pass with no layout                 figures only beside them
      change, and about 132 ps with OCV and the
      common-path credit
T3    the clock budget does not add up with its own  high     budget the latest register under the late      flat timing on rt25: latest sink
      figures. The segments sum to 1,010 um, not              derate (650 / 1.05 = 619 ps), which puts the   813.6 ps, spread 122.1 ps at SS
      940. The trunk end gets 45 ps against 58 ps             slice pins near 374 ps, and give the 120 ps    (open)
      in rt19. The slice gets 240 ps, though its              spread its own table (slice tree, top tree,
      latest register stays at 245 ps or later                branch mismatch, partner skew)
      (the top's sign-off configuration allows
      300). To the latest slice register that is
      645 to 651 ps, and 677 to 683 ps with the
      late derate, and no part of the spread is
      budgeted
T4    the stage still aims the slice pins 205 ps     medium   take the aim from the routed slice's mean      fixed: aim of 230 ps (r04) from rt22
      ahead of the top registers' mean                        insertion and name its run in the settings     on, with routed offsets (rt23); flat
      (``clock(slice_insertion)``, run r03), while                                                           hold +7.9 ps at FF on rt25
      the plan takes 228 ps (r04). The top's
      registers then precede the slice registers by
      about 23 ps on average, which adds to the
      spread and costs hold on top-to-slice paths,
      whose slice budgets start at 0 ps
T5    the 15.7 mV (2.24%) grid estimate read rt12's  medium   run the estimate on the new floorplan's own    release run so10 on rt25: VDD 1.81%
      feed points, which have no VDD bump row at              points and strap centres, add the rails and    under the west column's slices
      y = 540 um, and put VDD's M8 and M9 straps at           the top's cells beside the middle lines, and   (open); the earlier rt22 reading
      the VSS centres (3 + 6k um, not 6 + 6k). With           give the 28 um bump spacing a source (the      left the slices' current out
      the points the new floorplan writes it reads            kit's Pad rule asks 2 to 3 um) before the
      10.4 mV (1.49%, estimate), 8.9 mV scaled as             top's share is called out of reach
      the plan does, so the share is not shown to
      stay open. The script leaves out the rails
      and the top's cells, where so07 read 14 to
      18 mV in the ROP bands, and the bumps beside
      the middle lines carry about 20 mA
      (estimate), not the 3.5 mA of Top flow,
      Bumps
T6    sign-off's feed points are still rt12's. On    low      write the points from the new floorplan        fixed: make sources-top passes on
      the new mesh only 194 of the 570 VDD points             before any sign-off run of it                  rt25
      land on a VDD strap, 194 fall on VSS straps
      and 182 between straps, and the row at
      y = 540 um is missing
T7    the middle-line pair clears the regular        low      derive the offset in the floorplan script      open: the grid generator dropped
      straps by 0.079 um in column 0 and 0.241 um             from the regular straps, and stop with an      column 0's pair (rt30); per-column
      in column 3 (2.72 and 2.88 um in columns 1              error below 0.072 um                           offsets in rt31 pass ir, not adopted
      and 2), 7 nm above the 0.072 um rule, with an
      offset set by hand for a 192.618 um slice
      that nothing checks
T8    the branches now carry a legal rule (double    low      measure the partner outputs' lag after         make clock-outputs-top on rt25 with
      spacing), where rt19 routed them with the               routing again on the first route with the      a 10 ps advance and the routed offsets:
      illegal double-width rule dropped. The 20 ps            new rules before keeping 20 ps                 margins 16.8 ps at SS and 17.9 ps at
      partner offset was set on that routing (rt13,                                                          FF
      rt19), whose margins are 22.0 ps at SS and
      16.3 ps at FF
T9    Top flow still gives the rt19 grid (1.6 um     low      bring Top flow (Power grid, Bumps, Clock       Top flow Clock brought in line
      straps every 10 um, 502 and 461 feed points)            trunk) and the plan's Floorplan in line with   (rt25); Power grid and Bumps still
      and the ``clock_double`` rule, and the plan's           the new Clock and Power sections               give the rt19 grid (open)
      Floorplan gives a die of 891.3 x 535.0 um
===== ============================================== ======== ============================================== ====================================

No failing case was found for M8 and M9 at 1.96 um and 1.04 um apart (at
most 2 um wide, 1 um apart), for the cut pitches (0.046 um between V6 cuts
against 0.045, and 0.074 um between V8 cuts against 0.057), for via
enclosure and the width table at 0.16 um (an odd multiple of 0.032 um), for
the current of a via array (about 0.17 mA a V6 cut at the middle lines), or
for the PLL's M9 pins.
