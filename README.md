# Tekapo-ZC

Tekapo-ZC is the depth-tile compression subsystem of a GPU memory path. It
fits up to four planes to each 8x8 tile of 24-bit depth evicted from a ROP
depth cache, writes the tile to L2 as one to three 32-byte sectors (or raw as
six), and rebuilds tiles for fills and depth-texture reads. It is built in
ASAP7 at 1.41 GHz (709 ps) as one hardened slice, `zc_slice`, placed eight
times, and a top, `zc_top`, with the sector switch, the configuration
registers, PLL control and the clocking team's PLL.

![Routed slice](runs/zc_slice_route.png)

The design is **not signed off**. The slice is routed to GDS and passes
every sign-off check that has run on it but the IR drop; the top is
synthesized and placed at full size and meets setup there. The top's clock
tree, routing, GDS and full sign-off have not run yet. Open items stand in
`signoff/pending` with their figures.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, slice setup, routed and extracted (SS, 5% OCV, 25 ps) | 709 ps, WNS >= 0 | WNS +0.8 ps in the flow, +5.6 ps in sign-off; hold +3.0 ps | r03, 5274cc6 |
| core clock, top setup at placement (ideal clocks) | 709 ps, WNS >= 0 | WNS +6.9 ps, TNS 0 | tp12, 3c3245f |
| slice sign-off, routed | SIGNOFF PASS | every check run passed but `ir` (0.633% against 0.6%); function checks not run on that layout | r03 |
| slice clock insertion, pin to register | <= 200 ps | 184 to 232 ps, mean 204 ps (open) | r03 |
| slice cells at first synthesis (LANES = 32) | 35,000 planned, 70,000 limit | 85,419 | s04, 8db8b3a |
| top cells of its own | 38,000 planned, 76,000 limit | 71,591 | tp11, 5099251 |
| encode, two-plane tiles (slice, top) | <= 6.0 cycles a tile | 6.0 (672 / 112), 6.0 (192 / 32) | bench `test=workload` |
| decode (slice, top) | <= 6.0 cycles a tile | 6.0 (672 / 112), 6.0 (192 / 32) | bench `test=workload` |
| fill latency, last sector in to first beat out | <= 8 cycles | 7 | slice bench `test=workload` |
| sector latency, slice pin to L2 port | <= 5 cycles | 5 | top bench `test=workload` |
| mutants caught (slice, top) | sign-off's bars | slice 27 of 30 (pass), top 27 of 30 (pass) | CI steps `slice-mutants`, `top-mutants` |
| slice utilization | 66% | 65.05% placed, 67.4% routed | p05, r03 |
| slice outline | near-square | 188.7 x 188.5 um | p05 |
| SLVT share (slice) | <= 28% | 0.3% at placement | p05 |
| top insertion and skew across levels, IR drop of both levels, top DRC and LVS | plan budgets | not run yet | |

Figures name the run in `runs/runs.csv` that made them. Bench figures come
from sign-off's bench check at the commit that last changed this table.

## Using the repository

You need these installed tools: `signoff` (the sign-off command, which
judges every level), OpenROAD, Verilator, Python 3 and the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and
the step that each runs. Make `build/` a link to a folder outside the
checkout if you like; every result is rebuilt from committed files.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutant checks at both levels, the slice flow through detailed routing and GDS, the top flow through placement, their checks, early sign-off, equivalence |
| `make bench` | both testbenches (`tb/README.rst`) |
| `make model` | the two Murphi models of the slice's ordering (outside CI) |
| `make ci-slice`, `make ci-top` | one level's flow and checks |
| `make cts-slice`, `make route-slice`, `make final-slice` | the slice's clock tree, its global and detailed routing, and its final database, netlist, parasitics and GDS |
| `make clock-slice` | the routed slice's clock insertion and spread against the 200 ps budget |
| `make views-slice` | the routed slice's LEF and its SS, TT and FF timing models |
| `make budgets-top` | the latest arrival at every slice input pin in the placed top, against which the slice's port budgets are set |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.

## Documents

- `doc/plan.rst`: the plan, with the units, floorplan, clock and power plans
  and budgets; `doc/parts/` holds the unit and flow sections.
- `doc/interface.rst`: ports, registers, formats and the outcome of every
  case where requests meet.
- `doc/design_review.rst`: the review findings and the test or run for each.
- `runs/`: the runs table and a record of each run that decided something.
