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

The design is **not signed off**. Every level is routed to GDS. The slice
passes every check of its whole sign-off run but static IR drop (1.27% at
one SRAM clock buffer, against a 1% share; runs/r10_closure.rst). Both tops
miss setup at the requote merge behind `rq_tready`, AXI4-Lite output hold
by a few picoseconds, and their 2% drop share, and the misses stand in
[signoff/pending](signoff/pending). The RTL is frozen at commit 683b6c5
(doc/plan.rst, RTL freeze); the top outlines were enlarged after it for B0's
band, with the RTL unchanged.

## Targets and results

The table below holds the specification's targets against the latest
measured figures. Runs are recorded in [runs/](runs/runs.rst). Slice
figures come from its whole sign-off run R23, top figures from the sign-off
runs R22 (B0) and R24 (A0) named in runs/r10_closure.rst. The last routed
tops (R25, commit 36f56d9) read, by the router, -160.1 ps setup and +2.1 ps
hold in A0 and -98.8 ps and +3.8 ps in B0; they had no sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fill throughput, workload | at least 2000 fills per 1000 cycles | 2000 | bench `test=workload`, R23 |
| Fill to first requote, uncontended | at most 14 cycles | 12 | bench, R23 |
| Fills on one underlying | accumulate in consecutive cycles (1000 per 1000 cycles) | 1000 | bench `test=same_underlying`, R23 |
| Setup at 640 ps, SS, 5% OCV, 19 ps | no negative slack | slice +3.7 ps; A0 -119.6 ps; B0 -144.6 ps (sign-off) | R23, R24, R22 |
| Hold with 8 ps, SS and FF | no negative slack | slice +9.2 ps; A0 -26.7 ps; B0 registers met, outputs -31.5 ps (sign-off) | R23, R24, R22 |
| Clock port skew | 32 ps | slice 10.1 ps; A0 and B0 pass | R23, R24 |
| SLVT share | at most 28% of cells | slice 20.0%, A0 chip 18.1%, B0 chip 18.7% | `make slvt-share`, R19 |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 1.27%, A0 top 2.82% | R23, R24 |
| Power at the SS workload | 300 mW (66 mW per slice, 36 mW top) | slice 115.0 mW; the SRAM models' Liberty gives about 100 mW a slice where 31 mW is stated | R23 |
| Top utilization, placed | B0 at most 70% of its rows | A0 47.3%, B0 66.9% | `make floorplan-check`, R22 |
| Router DRC, deck DRC, LVS | none | router 0 at every level; slice deck DRC and LVS pass; top DRC and LVS not run on the last layouts | R23, R22 |
| Coverage | 90% of lines and branches | 100% and 100% | R23 sign-off |

Cell counts at the latest synthesis are 38,446 per slice (planned 72,000).
The slice is at the largest window (W = 16), so its count stands as
measured.

## Open items

- Top setup at the requote merge behind `rq_tready` (65% of the period
  outside the block), where the requote registers are clocked up to 90 ps
  before the tree's mean, and AXI4-Lite output hold. Flat timing across the
  hierarchy misses inside the top only.
- Static drop: the slice at one SRAM clock buffer (1.27%), the tops at the
  hedge banks (2.8%). The tops' drop is measured with the whole M9 straps
  as sources, not yet the bump points that the flow writes.
- Top deck DRC and LVS on the last layouts; R22 found the slice cell in the
  A0 GDS unlike the slice's own GDS, which had been rewritten during that
  run.
- Power: the fake SRAMs' Liberty gives about 100 mW per slice against the
  31 mW that the specification states for them, so the block's total is
  over the 300 mW budget as the sign-off command measures it.
- Mutant survivors with no port-visible effect found: a slice clock gate's
  test enable held on, the epoch counter's armed flag at the restart, and a
  Greeks bank chip enable held on (runs/r06_mutants.rst and
  runs/r09_signoff.rst).
- CI routes every level and runs the routed repair; it takes about 100
  minutes on this machine, against an aim of 30.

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
