# Cofferdam-HDA

Cofferdam-HDA is the fill-triggered requote and hedge-delta accumulator of a
market-making ASIC. It takes option fills from two order gateways, keeps the
net delta and net gamma of 128 underlyings, raises a decaying fill intensity
on the strikes around each fill, and sends the quote engine one 64-bit
request per fill to widen or pull those strikes. Net positions that move past
a per-underlying threshold are reported to the hedger. It is built in ASAP7
for a 1.5625 GHz core clock, as four copies of one hardened slice (46 SRAMs
in all with the top's) and a top level in two revisions, A0 and B0, which
differ only in the top floorplan.

![Routed A0 top level: four slices around the central band, north strip above](doc/images/hda_top_a0.png)

The design is **not signed off**. Every level is routed to GDS and has had a
whole sign-off run (runs/r09_signoff.rst). The slice passes every check but
static IR drop and one port register's clock skew. Both tops miss setup and
hold by up to 133 ps and 57 ps, and the misses stand in
[signoff/pending](signoff/pending). The RTL is frozen at commit 683b6c5
(doc/plan.rst, RTL freeze).

## Targets and results

The table below holds the specification's targets against the latest
measured figures. Runs are recorded in [runs/](runs/runs.rst). Slice
figures come from its whole sign-off run R20 (commit 7255b0a), top figures
from the routed tops of R19 (commit 5072453) as the router reports them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fill throughput, workload | at least 2000 fills per 1000 cycles | 2000 | bench `test=workload`, R20 |
| Fill to first requote, uncontended | at most 14 cycles | 12 | bench, R20 |
| Fills on one underlying | accumulate in consecutive cycles (1000 per 1000 cycles) | 1000 | bench `test=same_underlying`, R20 |
| Setup at 640 ps, SS, 5% OCV, 19 ps | no negative slack | slice +11.0 ps; A0 -103.8 ps (sign-off); B0 -133.0 ps (router) | R20, R19 |
| Hold with 8 ps, SS and FF | no negative slack | slice +9.6 ps; A0 -55.2 ps (sign-off); B0 -40.8 ps (router) | R20, R19 |
| SLVT share | at most 28% of cells | slice 20.0%, A0 chip 18.1%, B0 chip 18.7% | `make slvt-share`, R19 |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 5.60%, A0 top 13.8% | R20, R19 sign-off |
| Power at the SS workload | 300 mW (66 mW per slice, 36 mW top) | slice 115.4 mW, A0 block 536.3 mW; the SRAM models' Liberty gives 99.9 mW a slice where 31 mW is stated | R20, R19 sign-off |
| Slice utilization at placement start | 62% | 62.0% | `make slvt-share`, R19 |
| Router DRC, deck DRC, LVS | none | router 0 at every level; deck DRC and LVS pass at every level | R19, R20 |
| Coverage | 90% of lines and branches | 100% and 100% | R20 sign-off |

Cell counts at the latest synthesis are 38,446 per slice (planned 72,000).
The slice is at the largest window (W = 16), so its count stands as
measured. Placed with scan, clock trees and fillers, a slice has 48,059
cells and the A0 top 69,736 outside the slices.

## Open items

- Top timing: setup and hold misses after the first full route, in the
  top's own logic (setup TNS -16.1 ns and hold TNS -19.0 ns in A0). The
  paths between the levels meet in flat timing, by +34.6 ps at worst
  (runs/r08_top_routing.rst, runs/r09_signoff.rst).
- Slice IR drop of 5.6% at the accumulator register files, against a 1%
  share; three grid changes did not close it (runs/r09_signoff.rst).
- The slice views are written in functional mode only, so they have no arc
  to the slice's scan outputs, and the top's `scan_out[9:2]` are untimed.
  The hedge monitor's banks at the top drop 13.8% (limit 2%).
- Power: the fake SRAMs' Liberty gives 99.9 mW per slice against the 31 mW
  that the specification states for them, so the block's total is over the
  300 mW budget as the sign-off command measures it.
- Mutant survivors with no port-visible effect found: a slice clock gate's
  test enable held on, the epoch counter's armed flag at the restart, and a
  Greeks bank chip enable held on (runs/r06_mutants.rst and
  runs/r09_signoff.rst).
- CI now routes every level. The layout steps take about 15 minutes, and
  the whole CI was not run in this state; it will exceed the aim of 30
  minutes.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the bench in the
four-state simulator, the flow at full size through detailed routing at
every level, the sign-off checks of constraints, macros, supplies, routing
and slack on the routed levels, the equivalence of each level's last netlist
with the RTL, the early sign-off runs on the placed layouts, the floorplan
check, and the project's own scan, SLVT and flat timing checks, each with a
run on a bad input that must fail. Other targets:

| Target | Result |
|---|---|
| `make slice-final slice-views slice-gds` | Routed slice, its LEF abstract and Liberty views at SS, TT and FF, and GDS |
| `make top-a0-final top-b0-final` | Both tops routed to GDS |
| `make signoff` | Every level to GDS, a whole sign-off run at each level, then the own checks |
| `make bench-sim` | Every bench run in the four-state simulator |
| `make scan-shift` | A pattern through every scan chain of every level's last netlist |
| `make four-state` | No control output unknown after reset, at both levels |
| `make slvt-share`, `make power-budget`, `make flat-timing` | SLVT share and utilization, power against the plan's budgets, flat timing across the hierarchy |
| `make equiv-slice equiv-top-a0 equiv-top-b0` | Last netlists proved equal to the RTL |

The project needs the installed sign-off command `signoff` (configured in
signoff/), the ASAP7 platform under `$FLOW_HOME`, OpenROAD for pictures and
the floorplan and SLVT checks, KLayout for the GDS merge, and the
implementation tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step. `build/` holds every generated file and is
never committed.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | Structure, pipeline, clocking, resets, modes, floorplan, budgets, power and the RTL freeze |
| [doc/interface.rst](doc/interface.rst) | Ports, data formats, registers, function and ordering rules |
| [doc/integration.rst](doc/integration.rst) | Clocks, resets, bring-up and deliverables for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | Review findings of the plan and the tests that cover them |
| [runs/runs.rst](runs/runs.rst) | Table of runs and their records |
