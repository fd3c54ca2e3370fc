# Tekapo-ZC

Tekapo-ZC is the depth-tile compression subsystem of a GPU memory path. It
fits up to four planes to each 8x8 tile of 24-bit depth evicted from a ROP
depth cache, writes the tile to L2 as one to three 32-byte sectors (or raw as
six), and rebuilds tiles for fills and depth-texture reads. It is built in
ASAP7 at 1.41 GHz (709 ps) as one hardened slice, `zc_slice`, placed eight
times, and a top, `zc_top`, with the sector switch, the configuration
registers, PLL control and the clocking team's PLL.

![Routed top of run rt30: eight slices, the spine with the switch between the rows, the PLL in the northwest corner](runs/zc_top_route.png)

Release 1.0 is commit 538d3a6 (`doc/release.rst`). The design is **not
signed off**: the slice signs off, and the top does not. Both levels are
routed to GDS with no router violations.

The current layouts are slice r07 and top rt30 (`runs/rt30.rst`), built
from commit ae343e5 with the fill path's admission limit (a fill is
accepted only while the fill staging can hold every fill ahead of it, so
that no eviction or configuration packet waits on `rop_fill_ready`). The
slice keeps r04's outline and pins, from a frozen core size and pin map,
so that the top is built on the same abstract.

Their sign-off runs are so11 and so12 (`runs/so11.rst`, `runs/so12.rst`).
The slice's whole run gives SIGNOFF PASS. The top's checks ran in groups
with `--only`, one memory-heavy group at a time, since a whole top run
needs more than this machine's 48 GB (the release run's was killed twice
for memory) and runs for more than six hours. The top is not signed off:

* lock, design, size, structure, placement, equivalence, rtl, power,
  parasitics, grid, corners, macros, levels and goals pass (so11), and so
  do routing, LVS, DRC, crossings, sdc, constrained and exceptions (so12);
* bench, coverage and gate-level simulation miss only the listed
  `reset_together` run, slack the listed port misses (setup -140.1 ps at
  SS, hold -1.5 ps at FF and -3.9 ps in the shift mode, output setup
  -70.2 ps at `scan_out[0]`), electrical two listed L2 inputs without a
  port buffer, and ir the listed VDD drop (1.80%, 12.6 mV at slice 0,
  against the top's 1.4%; VSS and the PLL supplies pass);
* clocks misses the listed port skew of the shift mode (0.661 ns at SS
  against 0.5 ns at 40 port registers, as many as the reference domain
  has, whose `scan_clk` comes some 0.66 ns before the mean);
* the mutants check stops at once on the failing `reset_together` run and
  was not run.

What stays open is listed in `signoff/pending` with its figure, cause and
attempts: the top's misses above; setup at the ROP and L2 ports in the
project's routed-top check (-135.0 ps on rt30), where the slice's hold
requirement at its ROP inputs grew on r07 and the top's delay cells for it
cost setup; hold at the L2 response inputs in the shift mode at FF
(-10.3 ps on rt30); the core clock's insertion at SS (latest late arrival
851.9 ps with the 5% OCV derate, against 650 ps) and its spread (163.9 ps,
late against early less the common-path credit, against 120 ps), both on
rt30; the slice's own clock insertion (231.2 ps latest against 200 ps on
r07); the top's abstract and GDS, whose grid reaches 27 nm outside the
outline (read back on rt30); the top's VDD drop, whose cause is a missing
M7 pair over slice column 0 (fixed on branch ir-column0 and shown in run
rt31, `runs/rt31.rst`, which passes every supply but lost the flat
functional margin and is not adopted); and the `reset_together` bench run, whose
assertion is stricter than the interface's rule for overlapping resets,
and with it the top's coverage, mutant and gate-level checks. Flat timing
between the registers of both levels meets setup and hold in both modes at
SS and FF on rt30, with a thin functional margin (+7.6 ps at SS).

CI proves the routed netlists of both levels equal to the RTL, times the
routed top with its ports at both corners in both modes, and judges the
core clock with the OCV derate. A listed miss passes there only up to the
figure that its row in `signoff/pending` records. A local run of `.ci/run` on commit dae301b from an empty build folder
ended with no failed step and met every recorded bound exactly (run ci02,
`runs/so12.rst`).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| slice sign-off, routed | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed | so11, ae343e5 |
| slice setup and hold, sign-off (SS, 5% OCV, 25 ps) | WNS >= 0 | setup +15.7 ps at SS, hold +6.3 ps at FF | so11, ae343e5 |
| slice IR drop | 0.6% of the 2% | 0.455% (VSS; VDD 0.426%) | so11, ae343e5 |
| slice utilization, outline | 66%, near-square; die goal 38,100 um2 | 67.3% routed, 192.618 x 192.510 um (37,081 um2), the core frozen at r04's size | r07, so11, ae343e5 |
| slice clock insertion, pin to register | <= 200 ps | 202.8 ps mean, 231.2 ps latest in the project's clock check; 239.9 ps mean at the port registers in sign-off (open, `zc_slice_clock_latency`) | r07, so11, ae343e5 |
| slice budgets read off the routed top | within the plan's | tighter in the ROP groups and in every input group's earliest arrival, ROP inputs 526.6 ps against 310 ps; not adopted (open, `make budgets-routed-top`) | rt30, so12, ae343e5 |
| top sign-off, routed | SIGNOFF PASS | not signed off: checks run in groups; 21 pass (routing, lvs, drc, crossings, sdc, constrained and exceptions in so12), bench, coverage, gatesim, slack and electrical miss only listed items, ir misses on VDD and clocks on the shift mode's port skew (listed), mutants not run | so11 (ae343e5); so12 (layout of ae343e5, sign-off configuration of 1c24ff8 and, for crossings, 81d991f) |
| top setup and hold after routing, sign-off | WNS >= 0 | setup -140.1 ps at SS (3,669 of 75,455 endpoints, 81.9 ns in all) at the ROP and L2 ports, output setup -70.2 ps at scan_out[0]; hold -1.5 ps at FF (4 endpoints), -3.9 ps in the shift mode at FF (21 endpoints), at L2 response inputs (open) | so11, ae343e5 |
| top setup and hold after routing, project's check (slice views, ports included) | WNS >= 0 | functional: setup -135.0 ps at SS (3,489 endpoints, TNS -77.2 ns), hold +24.4 ps at SS and +4.6 ps at FF; shift: setup +25.9 ps at SS, hold +2.9 ps at SS and -10.3 ps at FF (94 endpoints) (open) | rt30, checks of 6b0fd59 |
| top setup and hold, flow's timer | WNS >= 0 | setup -131.2 ps at SS (ports only), TNS -65.0 ns; hold -1.8 ps | rt30, ae343e5 |
| top routing | no overflow, no violations | 0 router violations after the ECO stage; sign-off's routing check 0 opens, shorts and rule violations; LVS and DRC pass | rt30, so12 (layout of ae343e5, sign-off configuration of 1c24ff8) |
| routed netlists equal to the RTL (functional mode) | proved | slice and top proved equal | rt30, checks of 6b0fd59 |
| flat timing, functional, between registers | WNS >= 0 | setup +7.6 ps at SS; hold +20.4 ps at SS, +5.9 ps at FF | rt30, checks of 6b0fd59 |
| flat timing, shift, between registers | WNS >= 0 | setup +1480.3 ps at SS; hold +20.4 ps at SS, +5.9 ps at FF | rt30, checks of 6b0fd59 |
| core clock insertion over both levels, SS with OCV | <= 650 ps | latest late arrival 851.9 ps at SS (open), 592.7 ps at FF, with the 5% derate; 676.3 to 811.4 ps at SS and 483.1 to 564.5 ps at FF without it | rt30, checks of 6b0fd59 |
| core clock spread over both levels, SS with OCV | <= 120 ps | 163.9 ps at SS (open), 102.0 ps at FF, latest late against earliest early arrival less the common-path credit (45.5 and 31.7 ps); 135.1 and 81.4 ps without the derate | rt30, checks of 6b0fd59 |
| partner clock outputs against the slice clock pins | within their window | all four within 50 ps of the slice clock pins at SS and FF | rt30, ae343e5 |
| IR drop of both levels together | <= 2% (top 1.4%) | slice 0.455%; top VDD 1.80% (12.6 mV at slice 0's node), VSS 1.36%, PLL supplies 1.22% and 0.88%; 2.22% on VDD and 1.82% on VSS with the slice's own (open, `zc_ir_sum_VDD`; `scripts/ir_sum.py` on the ir group's report); rt31, not adopted, reads VDD 1.33% and VSS 0.95% at the top | so11, so12, ae343e5; rt31, ceff155 |
| top outline | die goal 497,300 um2 | 890.688 x 546.558 um (486,813 um2); the grid's M7 straps reach 27 nm below it (open, `zc_top_handoff_layout`, `make handoff-check`) | rt30, so12, ae343e5 |
| top channels, PLL keep-out, layers, feed points | plan | all pass (`make targets-top`, `make sources-top`) | rt30, ae343e5 |
| scan flush and four-state reset, routed netlists | pass | slice and top pass (8 chains at the top); three damaged slices fail as required | rt30, ae343e5 |
| top cells of its own (synthesis) | 38,000 planned, 76,000 limit | 80,224 by synthesis's count (35,647 registers); sign-off's size check passes | so11, ae343e5 |
| slice cells at synthesis (LANES = 32) | 35,000 planned, 70,000 limit | 84,306 | so11, ae343e5 |
| encode, two-plane tiles (slice, top) | <= 6.0 cycles a tile | 6.0 (672 / 112), 6.0 (192 / 32) | bench `test=workload`, so11, ae343e5 |
| decode (slice, top) | <= 6.0 cycles a tile | 6.0 (672 / 112), 6.0 (192 / 32) | bench `test=workload`, so11, ae343e5 |
| fill latency, last sector in to first beat out | <= 8 cycles | 7 | slice bench `test=workload`, so11, ae343e5 |
| sector latency, slice pin to L2 port | <= 5 cycles | 5 | top bench `test=workload`, so11, ae343e5 |
| coverage (slice, top) | 90% lines and branches | slice 100% and 100%; top no figure: coverage stops on the failing `reset_together` run (99.9% and 99.8% before it was added) | so11, ae343e5 |
| mutants caught (slice, top) | sign-off's bars | slice 93.3% (28 of 30; control 100%); top no figure: the check stops on the failing `reset_together` run | so11, ae343e5 |

Figures name the run in `runs/runs.csv` that made them. r07 and rt30 are
the layouts that the flow builds from commit ae343e5 (the RTL and the
flow's commands have not changed since), and so11 and so12 are their
sign-off (`runs/so11.rst`, `runs/so12.rst`); so12's bench, coverage and
gate-level runs used the top bench of commit 8894876, which also measures
the reset fall at every ROP and L2 output. The flat timing, clock, routed-timing
and netlist figures come from the project's checks on rt30, those that CI
added after ae343e5 from commit 6b0fd59 (`make
flat-top`, `make timing-routed-top`, `make clock-outputs-top`, `make
eq-routed-slice eq-routed-top`, the scan and reset targets).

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
