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
passes its whole sign-off run (SIGNOFF PASS, run R29 in
runs/r11_top_repair.rst). Both tops miss setup at SS from `rq_tready` into
the requote output registers, AXI4-Lite output hold at FF, and their 2%
static drop share at the hedge monitor's banks, and the misses stand in
[signoff/pending](signoff/pending). The RTL is frozen at commit 683b6c5
(doc/plan.rst, RTL freeze); the top outlines were enlarged after it for B0's
band, with the RTL unchanged.

## Targets and results

The table below holds the specification's targets against the latest
measured figures. Runs are recorded in [runs/](runs/runs.rst). Every figure
comes from the sign-off runs R29 on the layouts of commit 5b7afa4 (slice and
A0 whole runs, B0 a run of every check but the RTL-only bench, coverage,
mutant and RTL checks), unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fill throughput, workload | at least 2000 fills per 1000 cycles | 2000 | bench `test=workload`, R29 |
| Fill to first requote, uncontended | at most 14 cycles | 12 | bench, R29 |
| Fills on one underlying | accumulate in consecutive cycles (1000 per 1000 cycles) | 1000 | bench `test=same_underlying`, R29 |
| Setup at 640 ps, SS, 5% OCV, 19 ps | no negative slack | slice +14.8 ps; A0 -83.6 ps; B0 -72.3 ps | R29 |
| Hold with 8 ps, SS and FF | no negative slack | slice +8.6 ps; A0 -3.1 ps (registers), -31.3 ps (AXI4-Lite outputs); B0 -8.8 ps (shift), -39.7 ps (AXI4-Lite outputs) | R29 |
| Clock port skew | 32 ps | slice 11.8 ps; A0 and B0 pass | R29 |
| SLVT share | at most 28% of cells | slice 14.1%, A0 chip 14.1%, B0 chip 14.2% | `make slvt-share`, R29 |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.87%; A0 top 4.58%; B0 top 4.86% (at the bump feed points) | R29 |
| Power at the SS workload | 300 mW (66 mW per slice, 36 mW top) | slice 114.9 mW; the SRAM models' Liberty gives about 100 mW a slice where 31 mW is stated | R29 |
| Top utilization, placed | B0 at most 70% of its rows | A0 47.9%, B0 67.9% | `make floorplan-check`, R29 |
| Router DRC, deck DRC, LVS | none | router: slice 0, tops 16 V6 cut-spacing markers each; deck DRC: slice pass, A0 3 rules, B0 2 rules (M4 width over slice 3, M5 and V5 spacing at slice pin edges); LVS: every level passes | R29 |
| Coverage | 90% of lines and branches | 100% and 100% | R29 sign-off |
| Mutants | sign-off bars | slice 28 of 30 (93.3%), control 18 of 20 | R29 sign-off |

Cell counts at the latest synthesis are 38,446 per slice (planned 72,000).
The slice is at the largest window (W = 16), so its count stands as
measured.

## Open items

- Top setup from `rq_tready` (65% of the period outside the block) into the
  requote output registers, which are clocked about 90 ps before the port
  reference at SS and 50 ps after it at FF, so that the input's setup at SS
  and its hold at FF cannot both be met with this tree. The fix lies in a
  clock tree whose port branches track the mean arrival at both corners.
- AXI4-Lite output hold at FF under the 50 ps phase tolerance of
  `axil_clk`, and one shift-mode hold miss at `scan_in[1]`.
- The tops' static drop at the hedge monitor's banks, now read from the
  bump feed points (A0 4.58%, B0 4.86%), against 2%.
- Top deck DRC: 934 (A0) and 936 (B0) M4.W.3 markers in the top's own wires
  over slice 3, and M5 and V5 spacing markers at the slices' north pin edges;
  the router's 16 V6 cut-spacing markers a top where the M7 straps land on
  the west slices' supply pins. Causes not traced.
- Power: the fake SRAMs' Liberty gives about 100 mW per slice against the
  31 mW that the specification states for them, so the block's total is
  over the 300 mW budget as the sign-off command measures it.
- Flat timing across the hierarchy misses (signoff/pending, flat_timing).
- Mutant survivors with no port-visible effect: clock-gate test enables and
  an SRAM read enable held on, and one Greeks bank enable held on
  (runs/r06_mutants.rst, runs/r11_top_repair.rst).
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
