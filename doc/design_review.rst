Tekapo-ZC design review
=======================

The plan was reviewed in two rounds against the requirements, by working
concrete cases through it. Each finding below was fixed in the plan before
the RTL was written, and each names the test or run that covers it. Bench
runs are named as ``LEVEL test=NAME`` (see the testbench guide).

First round
-----------

===== ============================================== ======== ============================================== ====================================
case  failing case                                   severity fix                                            covered by
===== ============================================== ======== ============================================== ====================================
R1    fill released after the last sector reads the  high     tile stays in the eviction queue until its     slice ``test=r1``, pipeline model
      old size code during the read-modify-write              size-code write completes; a lookup of a word
                                                              being updated waits for the write
R2    packet with a new surface base changes tiles   high     packet waits until every earlier tile has      slice ``test=r2``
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
S2    base change erases the only size codes, and    high     packet also waits until every earlier fill     slice ``test=r2``; saving and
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
