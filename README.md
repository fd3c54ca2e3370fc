# Tekapo-ZC

Tekapo-ZC is the depth-tile compression subsystem of a GPU memory path. It
fits up to four planes to each 8x8 tile of 24-bit depth evicted from a ROP
depth cache, writes the tile to L2 as one to three 32-byte sectors (or raw as
six), and rebuilds tiles for fills and depth-texture reads. It is built in
ASAP7 at 1.41 GHz (709 ps) as one hardened slice, `zc_slice`, placed eight
times, and a top, `zc_top`, with the sector switch, the configuration
registers, PLL control and the clocking team's PLL.

![Routed top of run rt19: eight slices, the spine with the switch, the PLL in the northwest corner](runs/zc_top_route.png)

The design is **not signed off**. Both levels are routed to GDS with no
router violations. The slice's whole sign-off run passes (run so05, SIGNOFF
PASS) on the port budgets of the plan. The budgets read off the routed top
of run rt19 (`make budgets-routed-top`) are not adopted: the routed slice
r04 would miss them by 190.3 ps at its outputs and 83.5 ps at its ROP
inputs, and hold by up to 51.1 ps at FF (run so08, slack and electrical
only), and they are mostly the top's hold-repair delay cells behind the
slice pins, which the top has to take off those paths. The top's whole sign-off run so07, on the routed
top of run rt12, ended with SIGNOFF FAIL (runs/so07.rst): its four timing
audit checks (`sdc`, `exceptions`, `constrained`, `clocks`) have no result,
since the audits ran into their 180-minute time-out (the configuration now
gives them 300), and every other failing item is listed.
It passes equivalence with the RTL, placement, the bench, coverage,
crossings, the grid, power, parasitics, the gate-level simulation, the
mutants, corners, macros, LVS by tracing, routing, levels and goals. It misses, each item listed in
`signoff/pending`: setup (-74.1 ps at SS) and hold (-26.3 ps) at the L2
ingress registers, clock gate enables and ROP ports; the partner clock
output window by 4.9 ps; one unbuffered port; V6 via spacing in the top's
power grid (179,411 markers); and IR drop (3.99% on VDD and 3.90% on VSS against 1.4%).

The current commit's flow builds a newer top, run rt19, on which sign-off
has not run: a cut pitch on the grid's via stacks (no V6 spacing marker in
a probe), partner clock outputs within their window at SS and FF, and port
buffers kept through the routing stages' repair. Its flat timing misses
functional setup by 59.4 ps at SS (rt12 met it by 9.9 ps) and meets hold in
both modes; the clock insertion and spread targets are missed. Open items
stand in `signoff/pending` with their figures.

The top bench's reset runs, added after so07 (Testbenches, Resets, line by
line), include one that fails on the RTL, `reset_together`: with both reset
pins at their minimum lengths together, the reference reset changes the
interleave register within 8 core cycles of the core leaving reset, which
the bench's rule for the interleave copy's multicycle paths forbids. The
interface gives no order for the two resets. It is listed in
`signoff/pending`.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| slice setup and hold, routed, sign-off (SS, 5% OCV, 25 ps) | WNS >= 0 | setup +19.6 ps, hold +7.9 ps (FF) | so01 and so03, a0062cf layout |
| slice sign-off, routed | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed, 19 figures recorded | so05, 6eeab45 (r04 layout) |
| slice slack against the port budgets read off the routed top rt19 | WNS >= 0 | output setup -190.3 ps (403 of 461 outputs), setup -83.5 ps, hold -51.1 ps at FF; electrical passes. Budgets not adopted (open, `zc_slice_budgets_routed`) | so08, r04 layout |
| slice IR drop | 0.6% of the 2% | 0.409% VDD, 0.327% VSS | r04 |
| slice clock insertion, pin to register | <= 200 ps | 203.1 ps mean, 229.4 ps latest, in the project's clock check (open); sign-off's clocks check passes | so03 |
| slice utilization, outline | 66%, near-square | 67.8% routed, 192.6 x 192.5 um die | r04 |
| top sign-off, routed | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; sdc, exceptions, constrained and clocks without a result (timing audits timed out at 180 minutes); ir, drc, slack and electrical open (see `signoff/pending` and runs/so07.rst); not run on rt19 | so07, rt12 at a4fdb85 |
| top routing | no overflow, no violations | 0 router violations after the ECO stage | rt12 (a4fdb85), rt19 (f0d14f2) |
| top setup and hold after routing | WNS >= 0 | sign-off on rt12: setup -74.1 ps at SS, 1,020 endpoints, TNS -17.37 ns, at the L2 ingress registers, clock gate enables and ROP ports; hold -21.2 ps at FF (1,159 endpoints) and -26.3 ps in the shift mode at SS, at L2 ingress registers (open). Flow's timer on rt19: setup -65.7 ps, TNS -56.2 ns, hold -22.7 ps | so06 and so07, rt12; rt19 |
| flat timing, functional, between registers | WNS >= 0 | setup -59.4 ps at SS (open; +9.9 ps on rt12); hold +14.6 ps at SS, +7.0 ps at FF | rt19 |
| flat timing, shift, between registers | WNS >= 0 | setup +1379.1 ps at SS; hold +14.6 ps at SS, +7.0 ps at FF | rt19 |
| core clock insertion and spread over both levels | <= 650 ps, <= 120 ps | 657.0 to 829.3 ps at SS, 454.6 to 581.6 ps at FF, early to late; spread 172.3 ps SS, 127.0 ps FF (open) | rt19 |
| top channels, PLL keep-out, routing over the PLL, layers, SLVT | plan | channels 9.942 um, no cell within 5 um, no wire below M7 over the PLL but its own pins, M7 and M9 tops, SLVT 3.2% | rt19 |
| IR drop of both levels together | <= 2% | slice 0.409%; top 3.99% VDD, 3.90% VSS (sign-off applies each slice's power along its middle, runs/so07.rst); sum 4.400% VDD, 4.231% VSS by `make ir-sum` (open) | r04, so07 |
| partner clock outputs against the slice clock pins | within 50 ps | all four within their window: margins 22.0 to 41.4 ps at SS, 16.3 to 43.5 ps at FF (rt12 missed by 4.1 to 7.0 ps) | rt19 |
| scan flush and four-state reset, routed netlists | pass | slice and top pass (8 chains at the top), every scan enable from `scan_en`; three damaged slices fail as required | so03 (slice, scan-bad), rt19 (top) |
| top cells of its own (synthesis) | 38,000 planned, 76,000 limit | 71,591 | tp11, 5099251 |
| slice cells at first synthesis (LANES = 32) | 35,000 planned, 70,000 limit | 84,771 | r04 sign-off |
| encode, two-plane tiles (slice, top) | <= 6.0 cycles a tile | 6.0 (672 / 112), 6.0 (192 / 32) | bench `test=workload` |
| decode (slice, top) | <= 6.0 cycles a tile | 6.0 (672 / 112), 6.0 (192 / 32) | bench `test=workload` |
| fill latency, last sector in to first beat out | <= 8 cycles | 7 | slice bench `test=workload` |
| sector latency, slice pin to L2 port | <= 5 cycles | 5 | top bench `test=workload` |
| coverage (slice, top) | 90% lines and branches | 100% and 100%; 99.9% and 99.8% | CI steps `*-function` |
| mutants caught (slice, top) | sign-off's bars | slice 27 of 30 and 20 of 20, top 27 of 30 and 17 of 20 | CI steps `*-mutants` |

Figures name the run in `runs/runs.csv` that made them. Bench figures come
from sign-off's bench check at the commit that last changed this table.

## RTL freeze

The RTL is frozen at commit 3c3245f, the last that changed `rtl/`. A later
change to the RTL needs a reason from a sign-off report, a review finding or
a failing test, named in its commit message.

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
| `make ci` | the test command: lock, design, bench, coverage and mutant checks at both levels, the slice flow through routing and GDS and the top flow through routing, ECO and GDS with their checks, early sign-off, equivalence, flat timing and the netlist simulations |
| `make signoff` | both levels rebuilt, `signoff run` on the slice, the project's own checks (flat timing, scan flush, four-state reset, layout targets, clock checks), then `signoff run` on the top alone, since it needs most of the memory of a 48 GB machine, and the IR sum |
| `make bench` | both testbenches (`tb/README.rst`) |
| `make model` | the two Murphi models of the slice's ordering (outside CI) |
| `make ci-slice`, `make ci-top` | one level's flow and checks |
| `make final-slice`, `make final-top` | a level's routed database, netlist, parasitics and GDS |
| `make views-slice` | the routed slice's LEF and its SS, TT and FF timing models, one corner a session |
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
KEY stands in `signoff/pending`, and fails otherwise.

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
