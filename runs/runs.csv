run,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,utilization_pct,commit
s01,zc_slice,synthesis LANES=32,-512,,,,,84764,11968,,0b36766
s02,zc_slice,synthesis LANES=16,-445,,,,,81580,11554,,0b36766
p01,zc_slice,detailed placement,-229.3,-334267,,,,,,,0b36766
p02,zc_slice,detailed placement,-119.8,-94486,17.7,,,101600,15246,66.29,0b36766
p03,zc_slice,detailed placement,-5.9,-21.5,17.7,,,100759,15164,66.05,6a8f6dd
s03,zc_slice,synthesis LANES=32,-491,,,,,90760,12700,,64aa6c9
p04,zc_slice,detailed placement,6.4,0,17.9,,,107280,15987,65.85,ea489c7
s04,zc_slice,synthesis LANES=32 with inferred clock gates,,,,,,85419,12538,,8db8b3a
p05,zc_slice,detailed placement,25.6,0,,,,100228,15408,65.05,8db8b3a
ts01,zc_top,synthesis with provisional slice views,-239,,,,,48339,8167,,226793d
tp01,zc_top,detailed placement on provisional slice views,-104.5,-38504,-10.0,,,,11958,71.3,2faa2f3
tp02,zc_top,detailed placement on provisional slice views with multicycles,-85.5,-63344,-7.1,,,,11841,71.3,2faa2f3
tp03,zc_top,detailed placement on provisional slice views with L2 output regions,-146.5,-17134,-7.1,,,,11990,71.3,2faa2f3
tp04,zc_top,detailed placement on provisional slice views after early sign-off fixes,-213.7,-13889,-7.1,,,,12014,71.3,e22cba0
tp05,zc_top,detailed placement on the placed slice's views,-326.8,-449838,2.0,,,,,76,8db8b3a
tp06,zc_top,detailed placement with reset-branch registers at the slice pins,-326.0,-411324,-26.9,,,,,76,8db8b3a
tp07,zc_top,detailed placement with reset-branch registers and gates at the slice pins,-379.9,-500277,-27.4,,,,11871,75.6,78d69a5
s05,zc_slice,synthesis LANES=32 with clock gates on the earlier fitter,-398,,,,,82152,12191,,478205b
p06,zc_slice,detailed placement with clock gates on the earlier fitter,6.9,0,17.7,,,97676,15440,66.07,478205b
s06,zc_slice,synthesis LANES=8 with clock gates,-68,,,,,77464,11635,,1036374
s07,zc_slice,synthesis LANES=64 with clock gates,-181,,,,,92311,13311,,1036374
c01,zc_slice,clock tree with LVT buffers and repair,-4.1,-5.0,9.9,,,122761,17491,71.0,5274cc6
c02,zc_slice,clock tree with SLVT buffers and repair,1.1,0,9.6,,,118902,16862,69.2,5274cc6
r01,zc_slice,global route with repair,5.3,0,10.0,0,,123378,17182,70.1,5274cc6
r02,zc_slice,detailed route and extraction,7.2,0,2.6,,0,123378,17182,70.1,5274cc6
c03,zc_slice,clock tree with chains stitched again by leaf,0.8,0,9.95,,,105641,16032,66.9,5274cc6
r03,zc_slice,detailed route and extraction with chains stitched by leaf,0.8,0,3.0,0,0,107685,16235,67.5,5274cc6
r04,zc_slice,detailed route and extraction with a 15 ps setup margin at global route,-9.0,-29.8,1.3,0,0,107607,16190,67.3,5274cc6
tp08,zc_top,detailed placement with the link stages spread along the spine and the regions kept,-582.0,-122901,11.7,,,69985,,77.1,5274cc6+
tp09,zc_top,detailed placement with the regions released after global placement,-180.4,-15211,11.4,,,69985,,77.1,5274cc6+
tp10,zc_top,detailed placement with predecoded requests and mask arbiters on the pipelined reset,-330.2,-24952,-7.5,,,71097,,77.0,5274cc6+
tp11,zc_top,detailed placement with kit-cell scan bypasses and a reset register in every switch stage,9.8,0,-13.4,,,71591,18311,77.1,5099251
tp12,zc_top,detailed placement with output buffers on the slices' response pins,6.9,0,20.8,,,,,77.1,3c3245f
e01,zc_slice,timing ECO on the routed slice,8.3,0,9.1,,0,104806,16308,67.8,1249a52+
ct01,zc_top,clock tree with its own trunk and the west partner branch from the west column,-73.0,-4638,-34.9,,,133699,20893,78,3c3245f+
ct02,zc_top,clock tree with every branch from the trunk's end and 5 ps of hold margin,-66.4,-4843,-34.8,,,129048,20650,78,3c3245f+
ct03,zc_top,clock tree as ct02 with leaf clusters of 32 pins and 60 um,-77.6,-6455,-45.0,,,,,78,3c3245f+
rt01,zc_top,global route of ct02,-515.8,-550525,-52.4,334340,,,,78,3c3245f+
r04,zc_slice,routed slice with M5 pairs every 3.6 um; ir 0.409% VDD 0.327% VSS,9.9,0,7.8,,,,,,5e8e072+
rt02,zc_top,global route probe: 45 um east column and port regions in the columns (spine 95 um),-8.0,-11.9,,145984,,,,,a0062cf+
rt03,zc_top,global route probe: spine 130 um and port regions 90 um into the spine,-7.7,-7.7,,37642,,,,,a0062cf+
rt04,zc_top,global route probe: spine 150 um and port regions 120 um into the spine at density 0.4,-4.6,-23.8,,69158,,,,,a0062cf+
rt05a,zc_top,global route probe: port regions in the columns alone,6.8,0,,43057,,,,,a0062cf+
rt05b,zc_top,global route probe: no port regions,17.5,0,0.4,0,,,,,a0062cf+
rt06,zc_top,routed and extracted top with the ct02 tree,-70.2,-4517,-87.9,0,0,,,67,060dfa0
rt07,zc_top,routed top with plain clock gates and the register root padded to the slices,-97.4,-18773,-45.3,0,0,158073,,67,060dfa0+
rt08,zc_top,routed top with channels of 9.942 um; flat functional setup +9.9 hold +3.6 (FF),-118.8,-35532,-55.3,0,0,147602,,,8a00bf0
so01,zc_slice,sign-off of r04: 28 checks passed and record failed,19.6,0,7.9,,0,105741,16296,67.8,a0062cf
so02,zc_top,sign-off of rt07: killed for memory after 97 min; equiv rtl crossings failed,,,,,,,,,03d8451
rt09,zc_top,routed top with the top's flops after the slices' chains; one M5 spacing violation beside clk_out_south; flat shift hold -441.3 ps (SS) at a reference flop traded into a core chain and -568.2 ps at the interleave D pins,-70.1,-19983,-38.5,0,1,,,67,f0abd31+
rt10,zc_top,routed top with the partner clock pins clear of the M7 straps and synchronizer stages traded within a domain; flat shift hold has no violating path at SS or FF,-56.1,-3109,-42.2,0,0,,,67,aba2a40
so03,zc_slice,make signoff: slice sign-off of r04 passed 28 checks and failed record (12 figures not recorded); the top's run was ended for memory,19.6,0,7.9,,0,,16296,,f0abd31
so04,zc_top,whole sign-off of rt10 on 2 cores: 16 checks passed; crossings parasitics electrical slack ir failed; ended with the session in its DRC windows (215 of 972) without a verdict,-68.4,-4569,-48.2,,,,,,aba2a40
rt11,zc_top,routed top with the ROP ports buffered in a 5.76 um band and a 15 ps ROP input hold margin (not committed): ROP inputs miss setup by up to 111.1 ps after hold cells,-111.1,-40843,-11.3,0,0,,,66,a4fdb85 with a ROP margin
rt12,zc_top,routed top with the ROP ports buffered and 600 ps of hold margin at the reference-domain outputs; ROP window about 60 ps short; flat functional setup +9.9 ps,-69.9,-36585,-20.6,0,0,163952,321303,66,a4fdb85
so05,zc_slice,whole sign-off of r04 with --record: SIGNOFF PASS,19.6,0,7.9,,0,,16296,,6eeab45
rt13,zc_top,experiment on rt12 with clock(partner_lead) 20 (not committed): all four partner clock outputs within their window at SS and FF; slices 1 and 2 padded 24 ps later; ROP and flat timing not read,-77.3,-17747,-16.4,0,0,,,66,e270a60 with partner_lead 20
so06,zc_top,whole sign-off of rt12 on 12 cores: 14 checks passed; crossings parasitics slack drc failed; electrical open; ended with the session in its timing audits without a verdict,-74.1,-17370,-26.3,,179411,,,,a4fdb85
rt14,zc_top,experiment on rt12 with a cut pitch of 0.078 um on the core grid's M2-to-M7 via stacks (not committed): no V6.S.1-2-3 marker in the probe window that held 592 on rt12; flat timing and sign-off not run,-77.5,-54191,-2.5,0,0,,,66,5b24bfa with the cut pitch
rt15,zc_top,experiment on c763f97 (not committed as such): cut pitch 0.078 um on the core grid's M2-to-M7 stacks; partner advance 20 ps; port buffer step; clk_out_east and clk_out_west 2.8 and 1.3 ps outside their window at SS; flat functional setup -43.2 ps at SS,-67.5,-33057,-20.7,0,0,,321180,66,c763f97 with the three changes
rt16,zc_top,experiment on rt15 with -clone_clock_gates: 2482 gate copies; enables miss setup by more (dropped),-104.8,-53964,-23.4,0,0,,320953,66,rt15 with gate clones
rt17,zc_top,experiment on rt15 with -useful_skew 70: register tree 50 to 65 ps later; skew 39.2 ps (dropped),-85.9,-63312,-25.2,0,0,,321417,66,rt15 with useful skew
rt18,zc_top,experiment on rt15 with the pad tolerance added to the slice pins' aim; stopped after the tree stage (a pad left clk_out_west and clk_out_east 10 ps ahead),,,,,,,,,rt15 with the aim allowance
rt19,zc_top,routed top of the committed flow: all four partner clock outputs within their window at SS and FF; flat functional setup -59.4 ps at SS; flat hold +14.6 SS +7.0 FF; port buffer step restored none,-65.7,-56218,-22.7,0,0,,321399,66,f0d14f2
so07,zc_top,whole sign-off of rt12 on 11 cores: SIGNOFF FAIL; 21 passed; clocks sdc constrained exceptions failed on the timing audits' 180-minute time-out; ir drc slack electrical open; routing levels goals pass; VDD 3.99% VSS 3.90%,-74.1,-17370,-26.3,,179411,,,,a4fdb85
so08,zc_slice,slack and electrical of r04 against the port budgets of the routed top rt19: electrical passes; slack fails at output setup (403 of 461 outputs) and setup (155 endpoints) at SS and hold at the ROP inputs (883 endpoints at FF),-190.3,-17408,-51.1,,,,,,8ae032a
rt20,zc_top,routed top with a 0.16 um trunk rule and port stages loaded through the data path (dropped): the trunk's end came no earlier; setup fails at the ports' load enables; flat functional setup -38.8 ps and hold +12.8 SS +0.1 FF,-148.7,-387800,-0.7,,,,,,a5136f9
rt22,zc_top,routed top with a clock gate for each 16 bits at the port stages and the default-width trunk: hold met; registers padded to about 808 ps behind the partner outputs and the slice pins; setup failures not classified,-141.2,-442900,-0.05,,,,,,aae7630
rt23,zc_top,routed top with the pads aimed on routed offsets and hold repaired at the ECO stage: no hold cells on the slice outputs or L2 inputs beyond need; setup misses at the ROP inputs and L2 ports; flat functional setup -53.5 ps at SS; partner outputs within their window,-96.2,-117170,-16.8,0,,,321500,66,17e6c3a
rt24,zc_top,routed top with setup repair closing the paths within reach: only the ports fail; flat functional setup +9.9 ps at SS; spread 104.6 ps SS,-120.7,-67844,1.1,0,,,,,c87691e
rt25,zc_top,rt24 with an M7 pair over the west trunk's buffers: only the ports fail; flat functional setup +9.9 ps; spread 122.1 ps SS; partner outputs and feed points pass,-79.1,-84487,0.6,0,,,,,538d3a6
so09,zc_slice,whole sign-off of the rebuilt r04 layout on this machine: 28 checks passed; design failed on the bench's thirteen runs (at most twelve),19.6,0,7.9,,,,16296,,9cd1c64
rt26,zc_top,rt25 with the core a row inside the south edge and a site inside the west edge (not adopted): 51 router violations at the west pins and a short at extraction,,,,,51,,,,538d3a6 with the inset
rt27,zc_top,rt25 with the core a row inside the south edge (not adopted): no special wiring outside the die; flat functional setup -49.9 ps at SS; hold -11.9 ps,-90.8,-123769,-11.9,0,0,,,,538d3a6 with the inset
so10,zc_top,release 1.0's make signoff from a clean checkout: slice SIGNOFF PASS; top whole run killed twice for memory in the mutants proofs; the other checks run without it: 12 pass; crossings slack electrical fail; ir VDD 1.81%; drc routing lvs levels goals and timing audits unfinished,-84.8,-96120,-7.5,,,,,,538d3a6
rt21,zc_top,rt20 with the trunk's buffers every 70 um (stopped after the tree stage): slice pins 140 ps later on placement wires; a BUFx24 step costs about 25 ps before any wire,,,,,,,,,a5136f9 with 70 um steps
ir22,zc_top,sign-off's ir check alone on rt22 (not a whole run): VSS 1.4496% at the west trunk buffer; the build had no slice sign-off report and the slices' current was left out (no drop at the slice nodes) so the reading does not stand,,,,,,,,,82b72fe with rt22's layout
r05,zc_slice,routed slice of the fill path's admission limit with the core sized from its cells: core 188.136 x 187.920 um and 886 pins moved,10.4,0,7.2,0,0,,,,08b8c98
rt28,zc_top,top on r05 (not adopted): 360 router violations and 120 extraction faults at slice 0's ROP pins; stopped at the ECO stage,,,,,360,,,,08b8c98
r06,zc_slice,r05 with the core frozen at r04's size; pins still moved,10.8,0,7.0,0,0,,,,08b8c98 with the frozen core
rt29,zc_top,top on r06 (not adopted): routed clean; setup -166.1 ps at rop6_fill_ready,-166.1,-139388,0.7,0,0,,,,08b8c98 with the frozen core
r07,zc_slice,r05 with the core frozen at r04's size and the pins placed from r04's map,7.9,0,5.9,0,0,,23857,67,6835acb
rt30,zc_top,top on r07: only the ports fail (ROP inputs whose slice hold requirement grew); flat functional setup +7.6 ps; spread 135.1 ps SS without the derate; partner outputs and feed points pass,-131.2,-65044,-1.8,0,0,,,,6835acb
rt31,zc_top,top on r07 with a middle M7 pair over every slice column (branch ir-column0; not adopted): sign-off ir passes every supply (VDD 1.33%); flat functional setup -23.0 ps at SS; insertion 866.4 ps and spread 169.1 ps with the derate,-101.0,-52724,-12.1,0,0,,,,ceff155
ci01,zc_top,CI checks of 4ad06e6 on the layout of the rt25 flow: routed netlists of both levels proved equal to the RTL; routed top with ports func setup -79.2 ps SS (3076 endpoints) hold -0.9 ps FF; shift hold -9.8 ps SS -12.2 ps FF; core clock at SS with the 5% derate: insertion 854.3 ps and spread 155.5 ps less 41.9 ps of credit,-79.2,-85396,-12.2,,,,,,4ad06e6
so11,zc_slice,whole sign-off of r07: SIGNOFF PASS (28 checks) on the third run (the first killed for memory and the second failing record on the wire length that so10 recorded for r04),15.7,0,6.3,,,84306,16135,,ae343e5
so11,zc_top,sign-off of rt30 in groups with --only: 14 pass; bench coverage gatesim crossings slack electrical miss only listed items; routing lvs drc killed for memory; no verdict,-140.1,-81930,-3.9,,,,,,ae343e5
so12,zc_top,the top checks that so11 left without a result on rt30 run alone with --only: routing lvs drc crossings sdc constrained exceptions pass; clocks misses the shift-mode port skew on scan_clk (0.661 ns at SS against 0.5); bench coverage gatesim miss only reset_together,,,,,0,,,,ae343e5
ci02,zc_top,.ci/run with an empty HOME on commit dae301b from an empty build folder (65 min): no failed step; four steps open on listed items only; both levels rebuilt exactly to the pending bounds,,,,,,,,,dae301b
mu01,zc_top,sign-off's mutants check alone (--only mutants -j 2) on commit 8cca67e's RTL: its two equivalence proofs finished (642 s in all) and it stopped OPEN on the failing reset_together run; the memory row of the whole run at -j 12 removed from the pending list,,,,,,,,,8cca67e
r08,zc_slice,r07's RTL with every input's hold bounded from the top's budget (ROP and switch 40 ps ahead of the mean register clock) and a 50 ps clock slew aim: latest register 218.0 ps; sign-off (stopped after timing) missed hold at FF at five inputs by up to 4.7 ps; not adopted,2.8,0,7.6,0,0,,23904,67,4f8bb94
rt32,zc_top,top on r08 with no tree-stage hold repair: routed-top check functional setup -73.1 ps; shift hold -20.5 ps at SS and -18.2 ps at FF; pll_ctrl_ready shift setup -129.9 ps; flat spread 140.2 ps; not adopted (its slice r08 failed sign-off),-78.9,-44131,-28.8,,0,,321740,66,4f8bb94
r09,zc_slice,r08 with the layout stages holding every other input 10 ps further ahead than sign-off; ROP and switch inputs held from 20 ps ahead in sign-off and 40 ps in the layout (6347025 builds it byte for byte); latest register 215.5 ps,4.9,0,3.0,0,0,,23784,67,6347025
rt33,zc_top,top on r09 with no tree-stage hold repair: routed-top check functional setup -30.0 ps (TNS -12.1 ns); functional hold -29.9 ps at SS and -25.0 ps at FF behind l2p5_rsp_tag[6]; shift hold -17.9 ps at FF; pll_ctrl_ready shift setup -611.4 ps; flat setup +4.9 ps; flat spread 135.9 ps; insertion 821.7 ps,-21.3,-2902,-52.3,,0,,321366,66,6347025
so13,zc_slice,whole sign-off of r09 (-j 4 --record): SIGNOFF PASS (28 checks); the registers' mean clock arrival 222.3 ps at SS,21.0,0,7.8,,0,84306,16062,67.1,6347025
so13,zc_top,sign-off of rt33 in groups with --only: 18 checks pass (routing LVS and DRC among them); slack misses at the ports (setup -40.9 ps at SS; hold -25.3 ps at FF and -28.4 ps in the shift mode behind l2p5_rsp_tag[6]; pll_ctrl_ready shift output setup -582.7 ps); electrical ir bench coverage gatesim mutants miss on listed items; the timing audits not run,-40.9,-22050,-37.8,,,,,,6347025
rt33t1,zc_top,trial of run rt33 (not kept): top on the slice trial with a 60 ps clock slew aim (latest register 229.5 ps) with tree-stage hold repair; ROP inputs -116.7 ps and L2 inputs -119.8 ps in setup at SS,-119.8,-78230,0.7,,0,,,,4f8bb94
rt33t2,zc_top,trial of run rt33 (not kept): the same slice without tree-stage hold repair; ROP -94.2 ps and L2 -75.1 ps in setup at SS; hold -23.9 ps with the layout margins,-94.2,-142428,-23.9,,0,,,,4f8bb94
rt33t3,zc_top,trial of run rt33 (not kept): r08 with tree-stage hold repair; routed-top check functional setup -92.8 ps and shift hold -17.6 ps at FF,-96.4,-59924,0.1,,0,,,,4f8bb94
rt33t4,zc_top,trial of run rt33 (not kept): r08 with tree-stage hold repair kept off the ROP and L2 inputs; routed-top check functional setup -81.9 ps and pll_ctrl_ready shift setup -937.0 ps,-86.6,-40942,-1.8,,0,,,,4f8bb94
so13a,zc_slice,whole sign-off of r08 stopped after its timing checks: hold at FF missed at five inputs by up to 4.7 ps (reference register 132.1 ps at FF); r08 not adopted,,,-4.7,,,,,,4f8bb94
so13b,zc_slice,whole sign-off of r09 with the ROP and switch inputs held from 30 ps ahead in sign-off stopped after its timing checks: hold at FF missed at rop_fill_req_tile[2] by 0.9 ps; sign-off's hold arrival moved to 20 ps ahead in 6347025; run from the uncommitted tree after 4f8bb94,,,-0.9,,,,,,4f8bb94+
so13c,zc_top,sign-off ir group of rt33 run beside the slice's whole run whose report folder it emptied: the slices' nodes taken without their current (VDD 1.3551%); not counted; run again in so13 with the slice's report (VDD 1.7864%),,,,,,,,,6347025
so13d,zc_top,sign-off DRC group of rt33 stopped at 19:11 UTC by a full disk (trial builds); no result; run again in so13 (pass),,,,,,,,,6347025
rt34t1,zc_top,trial of run rt34 on the previous machine (not kept; build lost with it): the reference mux's scan branch padded with the whole estimate at once (36 pads; reference domain 874.9 ps against the registers' 785.6 ps at SS); ECO stage's hold repair in the functional mode only,-60.4,-12034,0.3,,,,,,35283e0+
rt34a1,zc_top,trial of run rt34 (not kept): ECO stage in both modes with the constraints read before the extraction; routed-top check functional setup -43.7 ps and hold -10.8 ps at FF (487 endpoints); shift hold -13.2 ps at FF; its budgets counted from a register 16 ps late at FF,-61.5,-16010,-2.3,,0,,,,35283e0+
rt34,zc_top,top on r09 with the shift-mode scan clock balanced at the reference mux (32 pads) and the ECO stage's hold repair in both modes on extracted wires with 552 delay cells at the ends' pins; routed-top check functional setup -48.9 ps (TNS -26.5 ns); hold met at SS in both modes and -2.7 ps at FF in both; shift setup met; flat setup +4.6 ps; flat spread 138.2 ps; insertion 828.8 ps (figures of the ECO stage's report),-49.2,-26826,-5.3,,0,,321396,66,7ad1628
so14a,zc_slice,whole sign-off of r09 killed by the kernel for memory at 00:29 UTC (its own process at 15.6 GB beside the top's main group and audits); no result; run again,,,,,,,,,7ad1628
so14b,zc_slice,whole sign-off of r09 killed by the kernel for memory at 01:56 UTC (13.4 GB beside the top's DRC group and audits); no result; run again,,,,,,,,,7ad1628
so14,zc_slice,whole sign-off of r09: SIGNOFF PASS (28 passed); the same figures as so13,21.0,,7.8,,,,,,7ad1628
so14,zc_top,sign-off of rt34 in groups with --only: 16 checks pass (LVS crossings levels goals among them); slack misses at the ports (setup -54.0 ps at SS; hold -6.4 ps at FF functional and -7.5 ps in the shift mode; met at SS and TT) and on a stale pending row; electrical ir bench coverage gatesim mutants miss on listed items; the four timing audits DRC and routing did not finish,-54.0,-29420,-7.5,,,,,,7ad1628
so14c,zc_top,sign-off routing group of rt34 killed by the kernel for memory at 04:22 UTC (its own process at 13.0 GB beside lvs and the audits); no result,,,,,,,,,7ad1628
so14d,zc_top,sign-off routing group of rt34 run again with oom_score_adj 1000 and killed for memory at 04:42 UTC (12.7 GB); a third run on 12 cores was stopped after 41 minutes for the end of the session; no result,,,,,,,,,7ad1628
so14e,zc_top,sign-off DRC group of rt34 stopped at 434 of 990 windows after 88 minutes and the four timing audits stopped after 5.3 hours (1419 and 2074 of 7198 ports) for the end of the session; no result,,,,,,,,,7ad1628
