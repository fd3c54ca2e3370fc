# Tekapo-ZC

Tekapo-ZC is the depth-tile compression subsystem of a GPU memory path. It
fits up to four planes to each 8x8 tile of 24-bit depth evicted from a ROP
depth cache, writes the tile to L2 as one to three 32-byte sectors (or raw as
six), and rebuilds tiles for fills and depth-texture reads. It is built in
ASAP7 at 1.41 GHz (709 ps) as one hardened slice, `zc_slice`, placed eight
times, and a top, `zc_top`, with the sector switch, the configuration
registers, PLL control and the clocking team's PLL.

![Routed top of run rt25: eight slices, the spine with the switch between the rows, the PLL in the northwest corner](runs/zc_top_route.png)

Release 1.0 is commit 538d3a6 (`doc/release.rst`). The design is **not
signed off**: the slice signs off, and the top does not. Both levels are
routed to GDS with no router violations.

The release's sign-off run (so10, `runs/so10.rst`) gave SIGNOFF PASS at
the slice. The top's whole run ran out of this machine's 48 GB twice, the
second time alone, in the mutants check's equivalence proofs (two of 11
and 12 GB beside the run's own 13 GB), so it has no verdict; the checks
that it had not reached were run alone without the mutants check. The top
passes lock, size, design, structure, equivalence with the RTL, placement,
rtl, power, grid, parasitics, corners and macros, and misses, each item
listed in `signoff/pending`: the bench's `reset_together` run (and with it
coverage and the gate-level runs), crossings and one output (scan chain 0
ends on the interleave register, which a synchronized crossing starts
from), setup at the ROP and L2 ports (-84.8 ps at SS, 3,329 endpoints),
hold at the L2 response inputs at FF (-4.7 ps, shift mode -7.5 ps), and
five port inputs left without a buffer. Its IR check read 1.81% on VDD
(12.7 mV at slice 0's node, against the top's 1.4%; the earlier reading of
this grid on rt22 left the slices' current out). When this record was
written, its VSS solve, DRC (321 of 990 windows), routing, LVS, levels,
goals and the four timing audits had not finished, and the IR sum of both
levels had not been made.

What is closed at the top since the last whole run (so07 on rt12): flat
timing across both levels meets setup and hold in both modes at SS and FF
(functional setup +9.9 ps at SS), the partner clock outputs lie within
their window at both corners, the PLL supplies have pins and pass the
flow's grid checks, the top's hold cells no longer raise the slices' output
budgets as they did (ROP outputs 389 ps against 565 ps on rt19), and only the ROP and L2 ports miss setup in the
flow's timer (-79.1 ps, TNS -84.5 ns). What stays open is listed in
`signoff/pending` with its figure, cause and attempts: the core clock's
insertion at SS (latest late arrival 854.3 ps with the 5% OCV derate,
against 650 ps) and its spread (155.5 ps, late against early less the
common-path credit, against 120 ps), the ports, whose budgets the OCV derate over
that insertion leaves short, the slice budgets read off the routed top,
the top's abstract and GDS, whose grid reaches 27 nm outside the outline,
and one top bench run, `reset_together`, which fails on the RTL (the
interleave copy's rule with both resets at their minimum lengths together)
and with it the top's mutant and gate-level checks. The flat functional
margin is thin: a layout one row different (run rt27) missed it by 49.9 ps
on long stretches between the spine's last stages and the ports.

CI proves the routed netlists of both levels equal to the RTL and times
the routed top with its ports (run ci01 on the rt25 flow). Its misses stand
in the pending list with their figures: setup -79.2 ps at SS and hold
-0.9 ps at FF in the functional mode, and hold -9.8 ps at SS and -12.2 ps
at FF in the shift mode.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| slice sign-off, routed | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed | so10 (release), 538d3a6 |
| slice setup and hold, sign-off (SS, 5% OCV, 25 ps) | WNS >= 0 | setup +19.6 ps at SS, hold +7.9 ps at FF | so10, 538d3a6 |
| slice IR drop | 0.6% of the 2% | 0.409% | so10, 538d3a6 |
| slice utilization, outline | 66%, near-square; die goal 38,100 um2 | 67.8% routed, 192.618 x 192.510 um (37,081 um2) | so10, 538d3a6 |
| slice clock insertion, pin to register | <= 200 ps | 203.1 ps mean, 229.4 ps latest in the project's clock check; 228.0 ps mean in sign-off (open, `zc_slice_clock_latency`) | so10, 538d3a6 |
| slice budgets read off the routed top | within the plan's | tighter in every group but the switch inputs' latest arrival, ROP inputs 523.4 ps against 310 ps; not adopted (open) | rt25, 538d3a6 |
| top sign-off, routed | SIGNOFF PASS | no verdict: the whole run ran out of memory twice (mutants proofs); of the other checks, 12 pass and crossings, slack and electrical fail, bench and gatesim miss only listed items, coverage stops on the failing bench run, and ir (VDD 1.81%), drc, routing, lvs, levels, goals and the timing audits were unfinished when the record was written | so10, 538d3a6 |
| top setup and hold after routing | WNS >= 0 | setup -84.8 ps at SS (3,329 of 75,455 endpoints, 96.1 ns in all) at the ROP and L2 ports, output setup -72.3 ps at scan_out[0]; hold -4.7 ps at FF (15 endpoints), -7.5 ps in the shift mode at FF (83 endpoints), at L2 response inputs (open) | so10, 538d3a6 |
| top setup and hold, flow's timer | WNS >= 0 | setup -79.1 ps at SS (ports only), TNS -84.5 ns; hold +0.6 ps | rt25, 538d3a6 |
| top routing | no overflow, no violations | 0 router violations after the ECO stage | rt25, 538d3a6 |
| flat timing, functional, between registers | WNS >= 0 | setup +9.9 ps at SS; hold +18.2 ps at SS, +7.9 ps at FF | so10 (flat-timing step), 538d3a6 |
| flat timing, shift, between registers | WNS >= 0 | setup +1487.2 ps at SS; hold +18.2 ps at SS, +7.9 ps at FF | so10, 538d3a6 |
| core clock insertion over both levels, SS with OCV | <= 650 ps | latest late arrival 854.3 ps at SS (open), 586.5 ps at FF, with the 5% derate; 691.5 to 813.6 ps at SS and 488.3 to 558.6 ps at FF without it | ci01 on the rt25 flow, 4ad06e6 |
| core clock spread over both levels, SS with OCV | <= 120 ps | 155.5 ps at SS (open), 93.0 ps at FF, latest late against earliest early arrival less the common-path credit (41.9 and 29.6 ps); 122.1 and 70.3 ps without the derate | ci01 on the rt25 flow, 4ad06e6 |
| top setup and hold after routing, project's check (slice views, ports included) | WNS >= 0 | functional: setup -79.2 ps at SS (3,076 endpoints, TNS -85.4 ns), hold +16.8 ps at SS and -0.9 ps at FF (16 endpoints); shift: setup +16.8 ps at SS, hold -9.8 ps at SS (7 endpoints) and -12.2 ps at FF (83 endpoints) (open) | ci01 on the rt25 flow, 4ad06e6 |
| routed netlists equal to the RTL (functional mode) | proved | slice and top proved equal (27 s and 16 s) | ci01 on the rt25 flow, 4ad06e6 |
| partner clock outputs against the slice clock pins | within their window | all four within: margins 16.8 to 29.7 ps at SS, 17.9 to 27.4 ps at FF | so10, 538d3a6 |
| IR drop of both levels together | <= 2% (top 1.4%) | slice 0.409%; top VDD 1.81% (12.7 mV at slice 0's node), VSS not finished; no sum made (open) | so10, 538d3a6 |
| top outline | die goal 497,300 um2 | 890.688 x 546.558 um (486,813 um2); the grid's M7 straps reach 27 nm below it (open, `zc_top_handoff_layout`) | rt25, 538d3a6 |
| top channels, PLL keep-out, layers | plan | all pass (`make targets-top`) | so10, 538d3a6 |
| scan flush and four-state reset, routed netlists | pass | slice and top pass (8 chains at the top); three damaged slices fail as required | so10, 538d3a6 |
| top cells of its own (synthesis) | 38,000 planned, 76,000 limit | 80,155 by synthesis's count (35,647 registers); sign-off's size check passes | so10, 538d3a6 |
| slice cells at first synthesis (LANES = 32) | 35,000 planned, 70,000 limit | 84,771 | so10, 538d3a6 |
| encode, two-plane tiles (slice, top) | <= 6.0 cycles a tile | 6.0 (672 / 112), 6.0 (192 / 32) | bench `test=workload`, so10, 538d3a6 |
| decode (slice, top) | <= 6.0 cycles a tile | 6.0 (672 / 112), 6.0 (192 / 32) | bench `test=workload`, so10, 538d3a6 |
| fill latency, last sector in to first beat out | <= 8 cycles | 7 | slice bench `test=workload`, so10, 538d3a6 |
| sector latency, slice pin to L2 port | <= 5 cycles | 5 | top bench `test=workload`, so10, 538d3a6 |
| coverage (slice, top) | 90% lines and branches | slice 100% and 100%; top no figure: coverage stops on the failing `reset_together` run (99.9% and 99.8% before it was added) | so10, 538d3a6 |
| mutants caught (slice, top) | sign-off's bars | slice 93.3% (control 100%); top no figure: the check needs every bench run to pass, and its proofs ran the machine out of memory | so10, 538d3a6 |

Figures name the run in `runs/runs.csv` that made them. so10 is release
1.0's `make signoff` from a clean checkout of commit 538d3a6, and rt25 is
the layout that it built (the same databases as the run of that name).
ci01 is the checks of commit 4ad06e6 run on the layout that the committed
flow builds, which is the layout of rt25.

## RTL freeze

The RTL was frozen at commit 3c3245f. Two later changes touch the
switch's FIFOs alone, each naming the report that asked for it in its
commit message: a read-select copy for each 16 output bits (010a4c5, flat
timing of rt19) and a clock gate for each 16 bits of the port-facing
stages (9e28128, the flow's timing of rt20). A third holds at most 16
fills in the fill path, so that no eviction or packet waits on
`rop_fill_ready` (334f442, for the slice bench's flush, which hangs without
it). A later change to the RTL needs a reason from a sign-off report, a
review finding or a failing test.

## Using the repository

You need these installed tools: `signoff` (the sign-off command, which
judges every level; only its verdict SIGNOFF PASS counts as signed off),
KLayout, OpenROAD, Verilator, Python 3 and the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and
the step that each runs. Make `build/` a link to a folder outside the
checkout if you like; every result is rebuilt from committed files.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks at both levels, the slice flow through routing and GDS and the top flow through routing, ECO and GDS with their checks, early sign-off, equivalence of the synthesized, placed and routed netlists, the routed top's timing, flat timing and the netlist simulations |
| `make signoff` | both levels rebuilt, `signoff run` on the slice, the project's own checks (flat timing, scan flush, four-state reset, layout targets, clock checks), then `signoff run` on the top alone, since it needs most of the memory of a 48 GB machine, and the IR sum |
| `make bench` | both testbenches (`tb/README.rst`) |
| `make model` | the two Murphi models of the slice's ordering (outside CI) |
| `make ci-slice`, `make ci-top` | one level's flow and checks |
| `make final-slice`, `make final-top` | a level's routed database, netlist, parasitics and GDS |
| `make views-slice` | the routed slice's LEF and its SS, TT and FF timing models, one corner a session |
| `make eq-slice`, `make eq-routed-slice`, `make eq-routed-top` | equivalence with the RTL of the slice's synthesized and placed netlists, and of each level's routed netlist |
| `make timing-routed-top` | setup and hold of the routed top in both modes at SS and FF, ports included, with the slices as their timing views |
| `make flat-top` | flat timing of the routed top over eight routed slices at SS and FF in both modes, with the clock's insertion and spread |
| `make scan-slice`, `make scan-top`, `make scan-bad` | scan shift flush of the routed netlists, with every scan enable traced to `scan_en`, and of three damaged slices that must fail |
| `make xreset-slice`, `make xreset-top` | four-state reset of the routed netlists |
| `make targets-slice`, `make targets-top` | layout targets that sign-off does not measure |
| `make clock-slice`, `make clock-outputs-top` | the slice's clock insertion, and the partner clock outputs against the slice clock pins |
| `make ir-sum` | the IR drop of both levels together, from their sign-off reports |
| `make budgets-top` | the latest arrival at every slice input pin in the placed top, against which the slice's port budgets are set |
| `make handoff` | the hand-off views of both levels and the PLL for GPU integration, in `build/handoff/` (outside CI) |
| `make handoff-check` | every hand-off view read back by a tool that uses it, and the top's timing model against the routed top |
| `make budgets-routed-top` | the slice's port budgets read off the routed top with its parasitics, against the slice's sign-off configuration |

A check of the project's own that misses prints `OPEN KEY` and passes when
KEY stands in `signoff/pending`, and fails otherwise. A check that judges a
figure passes a listed miss only within the bound that the row gives after
its key (`>= -79.2 ps` for a slack, `<= 854.3 ps` for a delay), so a worse
figure fails.

One pending row is the sign-off command's own (its reason starts with
`tool:`): `zc_top:mutants:proofs`. The top's whole run runs out of the
48 GB of this machine in the mutants check's equivalence proofs, so that
check has no figure at the top and the top's other checks are run with
`signoff run --only`, leaving it out. Nothing of the project's own stands
in for the mutant figures.

CI runs `.ci/run`, which installs what it needs and calls `make ci`.

## Documents

- `doc/plan.rst`: the plan, with the units, floorplan, clock and power plans
  and budgets; `doc/parts/` holds the unit and flow sections.
- `doc/interface.rst`: ports, registers, formats and the outcome of every
  case where requests meet.
- `doc/integration.rst`: the integration guide, with the outline and pin
  map, partner clocks, reset, port budgets, PLL, supplies, scan and the open
  items.
- `doc/design_review.rst`: the review findings and the test or run for each.
- `doc/handoff.rst`: the hand-off views, how they are made and read back.
- `runs/`: the runs table and a record of each run that decided something.
