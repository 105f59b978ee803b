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
passes its whole sign-off run (SIGNOFF PASS, run R31c in
runs/r13_pin_strip_and_signoff.rst). Both tops miss setup at SS, A0 misses
hold on the `rq_tready` ready path, and both miss their 2% static drop share
at the hedge monitor's banks. These misses, and the deck's M4 width markers
inside the slices' register files, which sign-off reads without the
register files' pins, stand in [signoff/pending](signoff/pending). The RTL
is frozen at commit 683b6c5 (doc/plan.rst, RTL freeze); the top outlines
were enlarged after it for B0's band, with the RTL unchanged.

## Targets and results

The table below holds the specification's targets against the latest
measured figures. Runs are recorded in [runs/](runs/runs.rst). Every figure
comes from the whole sign-off runs R31c (slice, B0) and R31d (A0), on the
tops' layouts of commit 696db3d and the slice's layout, unchanged since
commit 5b7afa4, unless another run is named. The tops' runs read SIGNOFF
OPEN, with every miss listed in signoff/pending.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fill throughput, workload | at least 2000 fills per 1000 cycles | 2000 | bench `test=workload`, R31c |
| Fill to first requote, uncontended | at most 14 cycles | 12 | bench, R31c |
| Fills on one underlying | accumulate in consecutive cycles (1000 per 1000 cycles) | 1000 | bench `test=same_underlying`, R31c |
| Setup at 640 ps, SS, 5% OCV, 19 ps | no negative slack | slice +14.8 ps; A0 -42.1 ps; B0 -55.8 ps | R31c |
| Hold with 8 ps, SS and FF | no negative slack | slice +8.6 ps; A0 -48.3 ps (`rq_tready`, SS); B0 met | R31c |
| Clock port skew | 32 ps | slice 11.8 ps (R29, on the same slice layout); A0 and B0 pass | R31c |
| SLVT share | at most 28% of cells | slice 14.1%, A0 chip 14.2%, B0 chip 14.7% | `make slvt-share`, R31c |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.87% (R29, on the same slice layout); A0 top 4.58%; B0 top 4.91% (at the bump feed points) | R31c |
| Power at the SS workload | 300 mW (66 mW per slice, 36 mW top) | with each SRAM at its stated power: slice 46.0 mW, A0 top 32.6 mW and block 216.7 mW, B0 top 32.8 mW and block 216.8 mW; sign-off's figure, with the SRAM models' Liberty power on top: slice 114.9 mW, A0 535.2 mW, B0 535.4 mW | `make power-budget`, R31c |
| Top utilization, placed | B0 at most 70% of its rows | A0 48.5%, B0 68.2% | `make floorplan-check`, R31c |
| Router DRC, deck DRC, LVS | none | router: slice 0, tops 16 V6 cut-spacing markers each; deck DRC: slice pass, A0 and B0 M4 width markers inside the slices' register files (pending, 'tool:'); LVS: every level passes | R31c |
| Coverage | 90% of lines and branches | 100% and 100% | R31c sign-off |
| Mutants | sign-off bars | 28 of 30 (93.3%), control 19 of 20 | R31c sign-off, A0 |

Cell counts at the latest synthesis are 38,446 per slice (planned 72,000).
The slice is at the largest window (W = 16), so its count stands as
measured.

## Open items

- Top timing at the requote port. `rq_tready` and the requote outputs keep
  224 ps each inside the block, and the 5% derates of a tree about 640 ps
  deep, which sign-off takes in full against a reference pin, use about
  63 ps of each setup and each hold check. The ready path's setup and hold
  windows do not overlap with this tree: A0 misses hold by 48.3 ps at SS,
  B0 misses setup by 55.8 ps. The fix needs the ready-path registers on
  one leaf at the reference's arrival, a clock root multiplexer with one
  clock pin and a shallower top tree (runs/r13_pin_strip_and_signoff.rst).
- Other top setup misses at SS, down to -42.1 ps in A0, from the clear
  walk flag into the hedge banks' write data and from the hedge queues into
  the report register.
- The tops' static drop at the hedge monitor's banks, read from the bump
  feed points (A0 4.58%, B0 4.91%), against 2%. A trial grid brought them
  to 2.68% and 2.96% (R32), which is not yet in the flow.
- Deck DRC: the M4 width markers at the tops all lie inside the slices'
  register files, on the slice's own vias over their M4 rails. Sign-off
  reads the SRAMs inside the slice's GDS without their LEF pins, so these
  rows are pending with a 'tool:' reason, and the slice's own run, which
  passes the deck over the same vias, stands in for them.
- The router's 16 V6 cut-spacing markers at each top, where core M6 straps
  run onto the east and west slices' supply pins. A grid halo on every
  slice edge cleared them but moved the hedge report registers out of the
  port skew window (R31a), so it was not kept.
- Power: sign-off adds each SRAM's stated power to the fake SRAM model's
  own Liberty power (about 69 mW per slice against the 31 mW stated), so
  its block figure (535 mW) is over the 300 mW budget. With each SRAM at
  its stated power (`make power-budget`) every budget is met.
- Flat timing across the hierarchy misses (signoff/pending, flat_timing).
- Mutant survivors with no port-visible effect: clock-gate test enables and
  an SRAM read enable held on, and the epoch armed flag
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
