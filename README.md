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

![Placed A0 top level: four slices around the central band, north strip above](doc/images/hda_top_a0.png)

The design is **not signed off**. The RTL, testbench, constraints and the
flow through placement are complete at full size at every level. Clock
trees, routing, GDS and the sign-off runs come next.

## Targets and results

The table below holds the specification's targets against the latest
measured figures. Runs are recorded in [runs/](runs/runs.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Fill throughput, workload | at least 2000 fills per 1000 cycles | 2000 | bench `test=workload`, R05, ec1b452 |
| Fill to first requote, uncontended | at most 14 cycles | 12 | bench `test=ladder_ends`, R05, ec1b452 |
| Fills on one underlying | accumulate in consecutive cycles (1000 per 1000 cycles) | 1000 | bench `test=same_underlying`, R05, ec1b452 |
| Setup at 640 ps, SS, 5% OCV, slice | no negative slack after sign-off | +10.0 ps placed, ideal clocks | R05, ec1b452 |
| Setup at 640 ps, SS, 5% OCV, A0 top | no negative slack after sign-off | +10.1 ps placed, ideal clocks | R05, ec1b452 |
| Setup at 640 ps, SS, 5% OCV, B0 top | no negative slack after sign-off | -9.5 ps placed, ideal clocks | R05, ec1b452 |
| Hold with 8 ps, SS and FF | no negative slack | not run yet | |
| SLVT share | at most 28% of cells | 12.1% (slice, placed) | R01 |
| Static IR drop | 3% per rail (1% slice, 2% top) | not run yet | |
| Power at the SS workload | 300 mW (66 mW per slice, 36 mW top) | not run yet | |
| Slice utilization at placement start | 62% | 61.9% | R02 |
| B0 top logic utilization | at most 70% | 67.9% | R03 |

Cell counts at the latest synthesis are 38,345 per slice (planned 72,000)
and 34,670 at the top including the four slice boxes and six SRAMs (planned
28,000). The slice is at the largest window (W = 16), so its count stands as
measured.

## Open items

- Mutants pass the sign-off bars (R06). Two survivors remain, for which no
  effect at the ports was found by reading the design, with no proof yet: a
  slice clock gate's test enable held on (extra loads of stages that are not
  valid) and the epoch counter's armed flag cleared at the restart (no cycle
  arises in which it matters).
- Scan flops are swapped and stitched in the slice (two chains of 3,968
  flops) but not yet at the top.
- The slice has no timing views yet, so paths between the top and the slices
  are untimed at the top, and flat timing across the hierarchy is not run.
- Clock trees, hold repair, routing, GDS, IR drop, power and the full
  sign-off runs are the next stage. Equivalence is not run yet.
- B0 places at -9.5 ps, within the placement goal of -32 ps but not yet met.
- The A0 north strip holds only the report side of the hedge monitor, see
  doc/plan.rst.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design and bench checks at every level, the bench in the
four-state simulator, the mutants, the flow at full size as far as each level
goes, the early sign-off runs on the placed layouts, and the floorplan check
(including a run that must reject a moved pin). Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesis of the slice and of the top |
| `make place` | Slice and both tops through placement, under build/flow |
| `make bench` | The testbench through the sign-off command at both tops |
| `make bench-sim` | Every bench run in the four-state simulator |
| `make early` | Early sign-off runs on the placed levels |
| `make floorplan-check` | Utilization, macros, pin sides, layers and chains |

The project needs the installed sign-off command `signoff` (configured in
signoff/), the ASAP7 platform under `$FLOW_HOME`, OpenROAD for pictures and
the floorplan check, and the implementation tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `build/` holds every generated file and is never committed.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | Structure, pipeline, clocking, resets, modes, floorplan, budgets and power |
| [doc/interface.rst](doc/interface.rst) | Ports, data formats, registers, function and ordering rules |
| [doc/integration.rst](doc/integration.rst) | Clocks, resets, bring-up and deliverables for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | Review findings of the plan and the tests that cover them |
| [runs/runs.rst](runs/runs.rst) | Table of runs and their records |
