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
passes its whole sign-off run (SIGNOFF PASS, run R34d). The tops now meet
their 2% static drop share (R35c). A0's whole run reads SIGNOFF FAIL on the
port skew of eight hedge report registers, which is now listed as pending.
Both tops miss setup at SS, at the requote port and inside the hedge
monitor. These misses, and the deck's M4 width markers inside the slices'
register files, which sign-off reads without the register files' pins,
stand in [signoff/pending](signoff/pending). The RTL is frozen at commit
683b6c5 (doc/plan.rst, RTL freeze). One change was made after the freeze,
for a reason from a report, and is listed there: the clock root select is
built from kit cells. The top outlines were enlarged after the freeze for
B0's band, with the RTL unchanged.

## Targets and results

The table below holds the specification's targets against the latest
measured figures. Runs are recorded in [runs/](runs/runs.rst). A0's figures
come from its whole sign-off run R35c and B0's from the partial run R35c
(slack, clocks, drop, LVS and routing) on the same commit, with the bench,
coverage and mutant figures from A0's run, and the slice's from its whole
run R34d on its layout, unchanged since commit 5b7afa4, unless another run
is named (runs/r15_clock_root_and_port_registers.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fill throughput, workload | at least 2000 fills per 1000 cycles | 2000 | bench `test=workload`, R35c |
| Fill to first requote, uncontended | at most 14 cycles | 12 | bench, R35c |
| Fills on one underlying | accumulate in consecutive cycles (1000 per 1000 cycles) | 1000 | bench `test=same_underlying`, R35c |
| Setup at 640 ps, SS, 5% OCV, 19 ps | no negative slack | slice +14.8 ps; A0 -36.1 ps; B0 -53.5 ps | R34d, R35c |
| Hold with 8 ps, SS and FF | no negative slack | slice +8.6 ps; A0 -0.3 ps (`rq_tready`, shift mode); B0 -4.0 ps (AXI4-Lite inputs, FF) | R34d, R35c |
| Clock port skew | 32 ps | slice 11.8 ps (R29, on the same slice layout); A0 47.8 ps at 8 hedge report registers; B0 39.9 ps at 9 hedge queue registers | R35c |
| SLVT share | at most 28% of cells | slice 14.1%, A0 chip 13.9%, B0 chip 12.6% | `make slvt-share`, R35c |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.87% (R29, on the same slice layout); A0 top 1.83% and 1.85%; B0 top 1.81% and 1.84% (at the bump feed points) | R35c |
| Power at the SS workload | 300 mW (66 mW per slice, 36 mW top) | with each SRAM at its stated power: slice 46.0 mW, A0 top 32.6 mW and block 216.7 mW, B0 top 32.8 mW and block 216.8 mW (R31c); sign-off's figure, with the SRAM models' Liberty power on top: slice 114.9 mW, A0 534.6 mW | `make power-budget`, R31c; sign-off, R35c |
| Top utilization, placed | B0 at most 70% of its rows | A0 48.5%, B0 69.3% | floorplan check, R35c |
| Router DRC, deck DRC, LVS | none | router: slice 0, A0 0, B0 4 markers left by the routed repair (sign-off routing check passes); deck DRC: slice pass, A0 986 M4 width markers inside the slices' register files (pending, 'tool:'), B0 not run on these layouts; LVS: slice and A0 pass, B0 pass | R34d, R35c |
| Coverage | 90% of lines and branches | 100% and 100% | R35c sign-off, A0 |
| Mutants | sign-off bars | 90% (27 of 30), control 95% (19 of 20); four survivors that no port sees in functional mode | R36b sign-off, A0 (runs/r19_mutant_survivors.rst) |

Cell counts at the latest synthesis are 38,446 per slice (planned 72,000).
The slice is at the largest window (W = 16), so its count stands as
measured.

## Open items

- The requote port window. `rq_tready` keeps 224 ps inside the block,
  counted from the register nearest the mean clock arrival with no
  common-path credit. With a mean arrival of about 626 ps at SS, the early
  and late clock spreads of the reference and of the capture register leave
  a window of about 2 ps for the path between the setup and the hold limit
  (runs/r15_clock_root_and_port_registers.rst). The ready-path registers now
  sit at the mean, hold is met and setup misses by 34.4 ps in A0. A window
  of 40 ps needs the mean arrival near 480 ps, which takes a faster path
  from the `clk` pin (its first buffer stands 137 um away, past the channel
  between the south slices, which has no rows), a shallower distribution to
  the slices' pins and a shallower slice tree.
- Setup inside the top at SS, down to -36.1 ps in A0 from the hedge lanes'
  valid flags into the queue entries' clock gate enables. B0 misses at 727
  endpoints in all, and has no whole run on the R35c layouts (its deck DRC,
  bench and electrical checks last ran whole in R34d, before the grid).
- Port skew at hedge monitor registers: A0 at eight report registers behind
  the report clock gate (47.8 ps against 32 ps), B0 at nine queue registers
  behind `hr_tready` (39.9 ps). The banks moved between the bump columns for
  the drop, the monitor lanes spread along the band, and within that gate's
  branch the tree stage found no net that sets these registers' leaves
  nearer the mean.
- Deck DRC: the M4 width markers at the tops all lie inside the slices'
  register files, on the slice's own vias over their M4 rails. Sign-off
  reads the SRAMs inside the slice's GDS without their LEF pins, so these
  rows are pending with a 'tool:' reason, and the slice's own run, which
  passes the deck over the same vias, stands in for them. The A0 run of
  R35c, on sign-off 1.6d, read them again. B0's deck was not run on the
  R35c layouts.
- Power: sign-off adds each SRAM's stated power to the fake SRAM model's
  own Liberty power (about 69 mW per slice against the 31 mW stated), so
  its block figure (535 mW) is over the 300 mW budget. With each SRAM at
  its stated power (`make power-budget`, last run on R31c) every budget is
  met. The static drop of R35c passes with sign-off's larger figures.
- Flat timing across the hierarchy misses at `rq_tready` and on the
  requote output in B0, with port budgets counted from the top's port
  registers (signoff/pending, flat_timing, on the R35c layouts,
  runs/r18_flat_timing_and_clock_tree.rst).
- Clock arrivals miss the budgets of `make clock-tree`: the slice's mean
  arrival is 259 ps at SS from its pin and its spread 68 ps, and the top's
  port registers see a mean of 621 ps in A0 and 516 ps in B0
  (signoff/pending, clock_tree).
- Four mutant survivors in A0's draw: the slice's clock gates held open, the
  Greeks banks' chip enable held on, the epoch armed flag and the AXI4-Lite
  clock select's scan input. No port sees any of them in functional mode
  from a reset. Two reach data outputs only after a shift-mode session,
  while their valid is low (runs/r19_mutant_survivors.rst).
- CI routes every level and runs the routed repair; it takes about an hour
  on this machine, against an aim of 30 minutes.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the bench in the
four-state simulator, the flow at full size through detailed routing at
every level, the sign-off checks of constraints, macros, supplies, routing
and slack on the routed levels, the equivalence of each level's last netlist
with the RTL, the early sign-off runs on the placed layouts, the floorplan
check, and the project's own scan, SLVT, flat timing and clock tree checks,
each with a run on a bad input that must fail. Other targets:

| Target | Result |
|---|---|
| `make slice-final slice-views slice-gds` | Routed slice, its LEF abstract and Liberty views at SS, TT and FF, and GDS |
| `make top-a0-final top-b0-final` | Both tops routed to GDS |
| `make signoff` | Every level to GDS, a whole sign-off run at each level, then the own checks |
| `make bench-sim` | Every bench run in the four-state simulator |
| `make bench-bad` | The backpressure run on copies of the RTL with one AXI4-Lite register clock gate held open, each of which must fail |
| `make scan-shift` | A pattern through every scan chain of every level's last netlist |
| `make four-state` | No control output unknown after reset, at both levels |
| `make slvt-share`, `make power-budget`, `make flat-timing` | SLVT share and utilization, power against the plan's budgets, flat timing across the hierarchy |
| `make clock-tree` | Clock insertion delay and spread of the slice, each top and the flat view at SS, TT and FF, against the clock budgets |
| `make equiv-slice equiv-top-a0 equiv-top-b0` | Last netlists proved equal to the RTL |
| `make revisions-compare` | B0 against A0: outline, pins, slice placements, and the slice layout and abstract in both tops (runs/r16_revision_compare.rst) |
| `make pin-map`, `make pin-map-bad` | The pin map of both revisions from their routed DEF, and its run on a die with a pin off every edge, which must fail |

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
| [doc/integration.rst](doc/integration.rst) | Revisions, clock latency, port budgets, resets, bumps and drop shares, views and open items for chip integration |
| [doc/pin_map.rst](doc/pin_map.rst) | Pin groups per edge of A0 and B0, generated by `make pin-map` |
| [doc/design_review.rst](doc/design_review.rst) | Review findings of the plan and the tests that cover them |
| [runs/runs.rst](runs/runs.rst) | Table of runs and their records |
