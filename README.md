# Tekapo-ZC

Tekapo-ZC is the depth-tile compression subsystem of a GPU memory path. It
fits up to four planes to each 8x8 tile of 24-bit depth evicted from a ROP
depth cache, writes the tile to L2 as one to three 32-byte sectors (or raw as
six), and rebuilds tiles for fills and depth-texture reads. It is built in
ASAP7 at 1.41 GHz (709 ps) as one hardened slice, `zc_slice`, placed eight
times, and a top, `zc_top`, with the sector switch, the configuration
registers, PLL control and the clocking team's PLL.

![Routed top of run rt34: eight slices, the spine with the switch between the rows, the PLL in the northwest corner](runs/zc_top_route.png)

Release 1.0 is commit 538d3a6 (`doc/release.rst`). The design is **not
signed off**: the slice signs off, and the top does not. Both levels are
routed to GDS with no router violations.

The current layouts are slice r09 (the run record of rt33) and top rt34
(the run record of rt34), built from commit 7ad1628. The slice bounds the
hold requirement at its input pins from the top's budget: its sign-off
holds the ROP and switch inputs from 20 ps and `rst_n` from 10 ps ahead of
its mean register clock, and its layout stages hold the ROP and switch
inputs from 40 ps and the others from 10 ps further ahead than sign-off.
Its clock tree aims at a 50 ps slew. The top's clock tree stage pads the
reference clock mux's scan branch until, in the shift mode, the
reference-domain registers take `scan_clk` at the mean arrival of the
top's registers, so the shift mode needs no output hold margin; hold is
repaired in the ECO stage only, on the extracted wires, in the functional
and the shift mode together at SS and FF, with delay cells at the pins of
the ends that the repair leaves. The slice keeps r04's outline and pins,
from a frozen core size and pin map, so that the top is built on the same
abstract.

Their sign-off is run so14 (the run record of so14). The slice's whole run gives
SIGNOFF PASS, on its third try: the kernel killed the first two for memory
beside the top's groups. The top's
checks ran in groups with `--only`, the memory-heavy groups one or two at
a time, since a whole top run needs more than this machine's 48 GB beside
anything else and runs for more than six hours. The top is not signed off:

* lock, design, size, structure, placement, macros, grid, power, equiv,
  rtl, corners, parasitics, levels, goals and crossings pass;
* slack misses at the ports, each miss listed: functional setup -54.0 ps
  at SS (1,654 endpoints; -40.9 ps on rt33, -84.8 ps on the release's
  rt25), functional hold -6.4 ps at FF, 1.7 ps worse than the release's
  -4.7 ps, and shift-mode hold -7.5 ps at FF, as the release's, worst
  behind `l2p1_rsp_data[28]`; hold at SS and TT is met in both modes, and
  so is the shift mode's output setup at `pll_ctrl_ready` (-582.7 ps on
  rt33). The group read the pending list before its rows were restated for
  rt34, so its slack check failed on the row of that output, which rt34
  meets; its run again with the restated list was stopped for memory;
* electrical misses on two listed L2 inputs without a port buffer; bench,
  coverage and gate-level simulation miss only the listed `reset_together`
  run, and the mutants check stops at once on that run; ir misses on VDD
  (1.79% against 1.4%, listed; VSS and the PLL supplies pass);
* LVS passes; the four timing audits (clocks, sdc, constrained,
  exceptions) did not finish: after 4.7 hours beside the other groups they
  had gone through 1,419 and 2,074 of the 7,198 ports in the two modes, and
  were stopped for the end of the session; DRC was stopped at 434 of its
  990 windows, and the routing check, whose own process the kernel killed twice for
  memory, was stopped on its third run after 41 minutes. On rt33 DRC and
  routing passed (so13); on rt30 sdc, constrained and exceptions passed and
  clocks missed the shift-mode port skew (so12).

What stays open is listed in `signoff/pending` with its figure, cause and
attempts: the top's sign-off misses above; in the project's routed-top
check, setup at the ROP and L2 ports (-48.9 ps at SS, TNS -26.5 ns, the
delay cells for the inputs' hold at FF included) and functional and
shift-mode hold at FF (-2.7 ps at two ends each, the functional figure
worse than the release's -0.9 ps); the core clock's insertion at SS (latest
late arrival 828.8 ps with the 5% OCV derate, against 650 ps) and its
spread (138.2 ps, late against early less the common-path credit, against
120 ps; the release's 155.5 ps); the slice's own clock insertion (215.5 ps
latest against 200 ps; the release's 229.4 ps); the top's abstract and
GDS, whose grid reaches 27 nm outside the outline (read back on rt34); the
top's VDD drop, whose cause is a missing M7 pair over slice column 0
(shown in run rt31, which passes every supply but lost the flat functional
margin and is not adopted); and the `reset_together` bench run, whose
assertion is stricter than the interface's rule for overlapping resets,
and with it the top's coverage, mutant and gate-level checks. Flat timing
between the registers of both levels meets setup and hold in both modes at
SS and FF on rt34 (+4.6 ps functional setup at SS). The shift mode's port skew on
`scan_clk`, 0.661 ns on rt30, stays open until the clocks audit has read it
on rt34.

CI proves the routed netlists of both levels equal to the RTL, times the
routed top with its ports at both corners in both modes, and judges the
core clock with the OCV derate. A listed miss passes there only up to the
figure that its row in `signoff/pending` records; the rows of the routed
top's functional setup (its worst slack), the core clock's spread and the
slice's clock insertion hold the release's figures; the rows of the routed
top's setup total, its hold, the insertion and the placement check hold
rt34's, which are the release's or better but for the functional hold at
FF (-2.7 ps against -0.9 ps) and the setup total (-26.5 ns against rt33's
-12.1 ns). No ECO script or metal patch of an earlier layout
is left that r09/rt34 no longer needs.
`.ci/run` was not run locally on the final commit; the layouts that it
rebuilds came out byte for byte the same in every rebuild of this work;
on a new machine the slice's routing stage, run again, gave the same
database, and the rebuilt slice the same clock figures as r09. The last
local run, ci02 on commit dae301b (the run record of so12), ended with no
failed step.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| slice sign-off, routed | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed | so14, 7ad1628 |
| slice setup and hold, sign-off (SS, 5% OCV, 25 ps) | WNS >= 0 | setup +21.0 ps at SS, hold +7.8 ps at FF | so14, 7ad1628 |
| slice IR drop | 0.6% of the 2% | 0.503% (3.52 mV) | so14, 7ad1628 |
| slice utilization, outline | 66%, near-square; die goal 38,100 um2 | 67.1% routed, 192.618 x 192.510 um (37,081 um2), the core frozen at r04's size | r09, so14, 7ad1628 |
| slice clock insertion, pin to register | <= 200 ps (no worse than the release's 229.4 ps) | 192.5 ps mean, 215.5 ps latest in the project's clock check; 223.9 ps mean at the registers in the routed-budget check (open, `zc_slice_clock_latency`; r07 231.2 ps latest) | r09, 7ad1628 |
| slice budgets read off the routed top | within the plan's | ROP inputs 420.9 ps against 310 ps and 68 ps ahead of the slice's mean at SS; the slice takes the earliest input arrivals only, as far as its setup allows (open, `make budgets-routed-top`) | rt34, 7ad1628 |
| top sign-off, routed | SIGNOFF PASS | not signed off: checks run in groups; 16 pass (LVS, crossings, levels and goals among them); slack, electrical, ir, bench, coverage, gatesim and mutants miss, each on listed items, slack also on a stale pending row of an output that rt34 meets; the timing audits, DRC and the routing check did not finish | so14, 7ad1628 |
| top setup and hold after routing, sign-off | WNS >= 0 (no worse than the release's -84.8 ps, -4.7 ps and -7.5 ps) | setup -54.0 ps at SS (1,654 of 75,455 endpoints, 29.42 ns in all) at the ROP and L2 ports (rt33 -40.9 ps); hold -6.4 ps at FF (14 endpoints), 1.7 ps worse than the release's, and -7.5 ps at FF in the shift mode (25 endpoints), as the release's, worst behind `l2p1_rsp_data[28]`; hold at SS and TT met in both modes; output setup in the shift mode met at `pll_ctrl_ready` (rt33 -582.7 ps) (open) | so14, 7ad1628 |
| top setup and hold after routing, project's check (slice views, ports included) | WNS >= 0 | functional: setup -48.9 ps at SS (1,289 endpoints, TNS -26.5 ns), hold met at SS and -2.7 ps at FF (2 endpoints; the release -0.9 ps); shift: setup met at SS, hold met at SS and -2.7 ps at FF (2 endpoints) (open) | rt34, 7ad1628 |
| top setup and hold, flow's timer | WNS >= 0 | ECO stage: setup -49.2 ps at SS (ports only), TNS -26.8 ns; hold -5.3 ps, worst of both modes and corners, at `clk_out_east` | rt34, 7ad1628 |
| top routing | no overflow, no violations | 0 router violations after the ECO stage; sign-off's LVS passes; its routing check and DRC did not finish on rt34 (both passed on rt33 in so13) | rt34, so14, 7ad1628 |
| routed netlists equal to the RTL (functional mode) | proved | sign-off's equiv and rtl checks pass at both levels on rt34; the project's proofs (`make eq-slice eq-routed-slice eq-routed-top`) were not run on rt34 outside CI | so14, 7ad1628 |
| flat timing, functional, between registers | WNS >= 0 | setup +4.6 ps at SS; hold +12.8 ps at SS, +5.5 ps at FF | rt34, 7ad1628 |
| flat timing, shift, between registers | WNS >= 0 | setup +1484.8 ps at SS; hold +12.8 ps at SS, +5.5 ps at FF | rt34, 7ad1628 |
| core clock insertion over both levels, SS with OCV | <= 650 ps | latest late arrival 828.8 ps at SS (open; 821.7 ps on rt33), 576.3 ps at FF, with the 5% derate; 679.1 to 789.3 ps at SS and 479.3 to 548.8 ps at FF without it | rt34, 7ad1628 |
| core clock spread over both levels, SS with OCV | <= 120 ps (no worse than the release's 155.5 ps) | 138.2 ps at SS (open), 91.5 ps at FF, latest late against earliest early arrival less the common-path credit (45.5 and 29.5 ps); 110.2 and 69.5 ps without the derate | rt34, 7ad1628 |
| partner clock outputs against the slice clock pins | within their window | all four within 50 ps of the slice clock pins at SS and FF | rt34, 7ad1628 |
| IR drop of both levels together | <= 2% (top 1.4%) | slice 0.503% (VSS; VDD 0.431%); top VDD 1.79% (12.5 mV at slice 0's node, open), VSS 1.35%, PLL supplies 1.22% and 0.88%; 2.22% on VDD (open, `zc_ir_sum_VDD`) and 1.86% on VSS with the slice's own (`scripts/ir_sum.py` on the ir group's report); rt31, not adopted, read VDD 1.33% at the top | so14, 7ad1628; rt31, ceff155 (a branch no longer kept) |
| top outline | die goal 497,300 um2 | 890.688 x 546.558 um (486,813 um2); the grid's M7 straps reach 27 nm below it (open, `zc_top_handoff_layout`, read back with `make handoff-check` on rt34) | rt34, 7ad1628 |
| top channels, PLL keep-out, layers, feed points | plan | all pass (`make targets-top`, `make sources-top`) | rt34, 7ad1628 |
| scan flush and four-state reset, routed netlists | pass | slice and top pass (8 chains at the top); three damaged slices fail as required | rt34, 7ad1628 |
| top cells of its own (synthesis) | 38,000 planned, 76,000 limit | 79,922 by synthesis's count (35,647 registers; 80,224 for rt33), 79,913 in sign-off's size check, which passes | so14, 7ad1628 |
| slice cells at synthesis (LANES = 32) | 35,000 planned, 70,000 limit | 84,306 | so14, 7ad1628 |
| encode, two-plane tiles (slice, top) | <= 6.0 cycles a tile | 6.0 (672 / 112), 6.0 (192 / 32) | bench `test=workload`, so14, 7ad1628 |
| decode (slice, top) | <= 6.0 cycles a tile | 6.0 (672 / 112), 6.0 (192 / 32) | bench `test=workload`, so14, 7ad1628 |
| fill latency, last sector in to first beat out | <= 8 cycles | 7 | slice bench `test=workload`, so14, 7ad1628 |
| sector latency, slice pin to L2 port | <= 5 cycles | 5 | top bench `test=workload`, so14, 7ad1628 |
| coverage (slice, top) | 90% lines and branches | slice 100% and 100%; top no figure: coverage stops on the failing `reset_together` run (99.9% and 99.8% before it was added) | so14, 7ad1628 |
| mutants caught (slice, top) | sign-off's bars | slice 93.3% (28 of 30; control 100%); top no figure: the check stops on the failing `reset_together` run | so14, 7ad1628 |

Figures name the run in `runs/runs.csv` that made them. r09 and rt34 are
the layouts that the flow builds from commit 7ad1628 (the run records of
rt33 and rt34), and so14 is their sign-off (the run record of so14). The
flat timing, clock, routed-timing, target, scan, reset and read-back
figures come from the project's checks on rt34 (`make flat-top`, the
routed-top check's script, `make clock-slice`, `make clock-outputs-top`,
`make targets-slice targets-top sources-top`, `make check-slice`, `make
budgets-routed-top`, `make handoff handoff-check`, the scan and reset
targets), run from the same commit.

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

No pending row is the sign-off command's own (none starts with `tool:`).
The top's whole run needs more than the 48 GB of this machine beside
anything else and runs for more than six hours, so the top's checks are
run in groups with `signoff run --only`, one memory-heavy group at a time
(the run records of so13 and so14; in so14 the kernel killed four runs
whose own process held 12.7 to 15.6 GB beside the timing audits, and two
synthesis processes of the mutants check).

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
