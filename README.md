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

## Status: release 1.0 at commit 8d26bc7

Release 1.0 is the design, flow and layouts of commit 8d26bc7. Its
figures come from one `make signoff` run from a clean checkout of that
commit (run R44, verdict lines in
[runs/r23_port_buffer_legalization.rst](runs/r23_port_buffer_legalization.rst)).
Later commits change no input of the layouts or of sign-off's verdicts:
records and documents, the text of signoff/pending and its row for the
project's flat timing check, and the recipe of the hand-off checks' bad
cases, which now takes the via cell that its case script reports. The slice is signed off;
both tops are open, and every item that keeps them open is listed in
[signoff/pending](signoff/pending) either as a 'tool:' row or with the
attempts that missed it (three or more each).

| Level | Verdict of `signoff run` | Open items |
|---|---|---|
| `hda_slice` | SIGNOFF PASS | none |
| `hda_top_a0` | SIGNOFF OPEN | setup -3.5 ps at SS at 17 ends from `rq_tready`; deck rule M4.W.3 (934 markers, 'tool:') |
| `hda_top_b0` | SIGNOFF OPEN | setup -12.6 ps at SS at 11 ends from `rq_tready`; deck rule M4.W.3 (886 markers, 'tool:') |

**Signed off:** the slice `hda_slice` (SIGNOFF PASS). Both tops pass every
other sign-off check: function, bench, coverage, mutants, equivalence,
structure, crossings, constraints, clocks and port skew, electrical limits,
routing, LVS, static drop, power and goals.

**Not signed off:** the tops `hda_top_a0` and `hda_top_b0`. Open items:

- Setup at SS from `rq_tready` into its ready-path registers (A0 -3.5 ps
  at 17 ends, B0 -12.6 ps at 11 ends; hold passes with +5.2 ps and
  +3.3 ps). The flat view shows the same miss (A0 -1.7 ps, B0 -10.2 ps)
  and nothing else. The ready-path registers are clocked about 24 ps before
  the reference register at SS and about 7 ps after it at FF once routed,
  so the padding that hold at FF needs costs setup at SS, and the result
  moves between passing and -17 ps with any change upstream (B0 passed by
  0.6 ps in R41). Five attempts are recorded: the clock root and port
  registers at the mean arrival (R31, R34), the clock distribution planned
  for a 400 ps mean arrival (R37 to R39), the ready cone kept out of hold
  repair in three forms (R40b), and the cone padded in SLVT buffers (R43).
- Deck rule M4.W.3 at both tops (A0 934, B0 886 markers), a 'tool:' row:
  every marker lies inside an SRAM nested in a slice, on the slice's own M4
  to M5 power via over the SRAM's M4 rail, where sign-off reads the SRAM
  inside the slice's GDS as empty. The slice's own run, which checks the
  deck over the same vias with the SRAM's pins drawn, passes and stands in;
  drawing the pins into the slice GDS was tried (R36c, R36d) and made
  sign-off judge the kit's pin geometry instead. The row was read again on
  sign-off 1.6d in R44 with the same count.
- The project's own checks that do not pass, each listed in
  signoff/pending, so `make signoff` ends with these three steps failed:
  flat timing (the `rq_tready` miss above); the slice's clock tree against
  its plan's budgets (`make clock-tree`: mean arrival 206.1 ps and spread
  36.8 ps at SS from its pin, against about 200 ps and 30 ps, three
  attempts; each top and the flat view pass, with the mean at the top's
  port registers at 382.7 ps in A0 and 373.1 ps in B0 against 400 ps); and
  the second equivalence step at the tops (`make equiv-top-a0`,
  `equiv-top-b0`: the placed netlist against the RTL passes; the last
  netlist against the placed one ends undecided on the clock tree's copies
  of the top's clock gates (1527 registers without a partner in A0, R44), while
  sign-off's own equivalence check passes at both tops).

## Targets and results

Each figure is from the release run R44 at commit 8d26bc7 unless
another run is named. Runs are listed in [runs/](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fill throughput, workload | at least 2000 fills per 1000 cycles | 2000 | bench `test=workload`, R44 |
| Fill to first requote, uncontended | at most 14 cycles | 12 | bench, R44 |
| Fills on one underlying | accumulate in consecutive cycles (1000 per 1000 cycles) | 1000 | bench `test=same_underlying`, R44 |
| Setup at 640 ps, SS, 5% OCV, 19 ps | no negative slack | slice +14.4 ps; A0 -3.5 ps (17 ends, `rq_tready`); B0 -12.6 ps (11 ends, `rq_tready`) | R44 |
| Hold with 8 ps, SS and FF | no negative slack | slice +8.2 ps; A0 +5.2 ps; B0 +3.3 ps | R44 |
| Clock port skew | 32 ps (64 ps on axil_clk) | slice 20.5 ps; A0 20.1 ps on clk, 7.6 ps on axil_clk; B0 23.5 ps on clk, 25.5 ps on axil_clk | R44 |
| Mean clock arrival at the top's port registers, SS | about 400 ps (clock plan) | A0 382.7 ps, B0 373.1 ps; slice insertion 206.1 ps (plan about 200 ps), spread 36.8 ps (plan about 30 ps) | `make clock-tree`, R44 |
| Flat timing across the hierarchy | no negative slack | setup A0 -1.7 ps, B0 -10.2 ps (only `rq_tready`); hold A0 +4.5 ps, B0 +4.0 ps; crossings setup A0 +22.3 ps, B0 +34.5 ps, hold A0 +25.0 ps, B0 +22.4 ps | `make flat-timing`, R44 |
| SLVT share | at most 28% of cells | slice 14.2%, A0 chip 14.8%, B0 chip 15.2% | `make slvt-share`, R44 |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.79% and 0.87%; A0 top 1.85% and 1.88%; B0 top 1.83% and 1.86% (VDD and VSS, at the bump feed points) | R44 |
| Power at the SS workload | 300 mW (66 mW per slice, 36 mW top) | with each SRAM at its stated power: slice 46.8 mW, A0 top 34.0 mW and block 221.4 mW, B0 top 34.8 mW and block 222.2 mW; sign-off's figure, with the SRAM models' Liberty power on top: slice 115.7 mW, A0 539.8 mW, B0 540.5 mW | `make power-budget` and sign-off, R44 |
| Top utilization, placed | B0 at most 70% of its rows | A0 67.2%, B0 67.0% | floorplan check, R44 layouts |
| Outline | at most the RTL freeze's (slice 21,666, A0 120,209, B0 113,014 um2) | met (goals check passes at every level) | sign-off goals, R44 |
| Router DRC, deck DRC, LVS | none | router 0 at every level; deck: slice pass, A0 934 and B0 886 M4.W.3 markers inside the slices' register files (pending, 'tool:'); LVS pass at every level | R44 |
| Equivalence with the RTL | proved | slice: both steps pass; tops: placed netlist passes, last against placed undecided (pending); sign-off's check passes at every level | `make equiv-*` and sign-off, R44 |
| Scan | every chain shifts | pass at every level | `make scan-shift`, R44 |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off, R44, A0 |
| Mutants | sign-off bars | A0 90% (27 of 30), control 95% (19 of 20); slice 93.3% and 90% | sign-off, R44 |

Cell counts at the latest synthesis are 38,446 per slice (planned 72,000)
and 34,944 at the top. The slice is at the largest window (W = 16), so its
count stands as measured.

## Other open items and weaknesses

- Four mutant survivors in A0's draw (sign-off's bar is met, 90% and 95%):
  the slice's clock gates held open, the Greeks banks' chip enable held on,
  the epoch armed flag and the AXI4-Lite clock select's scan input. No port
  sees any of them in functional mode from a reset
  (runs/r19_mutant_survivors.rst gives the cycle-by-cycle cases).
- Power: sign-off adds each SRAM's stated power to the fake SRAM model's
  own Liberty power (about 69 mW per slice against the 31 mW stated), so
  its block figure (539.8 mW for A0) is over the 300 mW budget. With each
  SRAM at its stated power (`make power-budget`) every budget is met. Both
  figures rest on the kit's typical-only SRAM views and are estimates.
- The `rq_tready` result is chaotic: any change upstream in the top flow
  moves it by several picoseconds either way (A0 from -0.3 to -3.5 ps and
  B0 from +0.6 to -12.6 ps between R41 and R42, whose only change was the
  legalization of 21 and 39 port buffers).
- CI routes every level and runs the routed repair. The last CI run that
  landed took 56 minutes, against an aim of 30 minutes.
- The hand-off views are built by `make handoff` and checked by `make
  handoff-check` (both pass from the clean checkout of R44), but sign-off
  has not been run on them, and the tops' abstracts have been read by a
  timer only (doc/integration.rst).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the bench in the
four-state simulator, the flow at full size through detailed routing at
every level, the sign-off checks of constraints, macros, supplies, routing
and slack on the routed levels, the equivalence of each level's last netlist
with the RTL, the early sign-off runs on the placed layouts, the floorplan
check, and the project's own scan, SLVT, flat timing and clock tree checks,
each with a run on a bad input that must fail. A check of the project's own
that fails while signoff/pending lists it is printed as open. Other targets:

| Target | Result |
|---|---|
| `make slice-final slice-views slice-gds` | Routed slice, its LEF abstract and Liberty views at SS, TT and FF, and GDS |
| `make top-a0-final top-b0-final` | Both tops routed to GDS |
| `make signoff` | Every level to GDS, a whole sign-off run at each level with its figures recorded in runs/signoff.csv, then the own checks |
| `make handoff`, `make handoff-check`, `make handoff-check-bad` | The hand-off views of the slice, A0 and B0 in build/handoff, their checks as integration uses them, and the checks' runs on bad views |
| `make bench-sim` | Every bench run in the four-state simulator |
| `make bench-bad` | The backpressure run on copies of the RTL with one AXI4-Lite register clock gate held open, each of which must fail |
| `make scan-shift` | A pattern through every scan chain of every level's last netlist |
| `make four-state` | No control output unknown after reset, at both levels |
| `make slvt-share`, `make power-budget`, `make flat-timing` | SLVT share and utilization, power against the plan's budgets, flat timing across the hierarchy |
| `make clock-tree` | Clock insertion delay and spread of the slice, each top and the flat view at SS, TT and FF, against the clock budgets |
| `make equiv-slice equiv-top-a0 equiv-top-b0` | Each level in two steps: the placed netlist against the RTL, then the last netlist against the placed one |
| `make equiv-bad`, `make equiv-layout-bad` | One flop's D and SI swapped in a copy of the placed and of the last slice netlist, each of which must fail |
| `make revisions-compare` | B0 against A0: outline, pins, slice placements, and the slice layout and abstract in both tops (runs/r16_revision_compare.rst) |
| `make pin-map`, `make pin-map-bad` | The pin map of both revisions from their routed DEF, and its run on a die with a pin off every edge, which must fail |

The project needs the installed sign-off command `signoff` (configured in
signoff/), which is the project's sign-off: only SIGNOFF PASS is signed off.
It also needs the ASAP7 platform under `$FLOW_HOME`, OpenROAD for pictures
and the floorplan and SLVT checks, KLayout for the GDS merge, and the
implementation tools named in [tools/README.rst](tools/README.rst), which
also says which tool runs each step. `build/` holds every generated file and
is never committed. Where the project's own check stands in for an item that
sign-off cannot judge (the 'tool:' rows of signoff/pending), the README and
the row name it.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | Structure, pipeline, clocking, resets, modes, floorplan, clock distribution, budgets, power and the RTL freeze |
| [doc/interface.rst](doc/interface.rst) | Ports, data formats, registers, function and ordering rules |
| [doc/integration.rst](doc/integration.rst) | Revisions, clock latency, port budgets, resets, bumps and drop shares, views and open items for chip integration |
| [doc/pin_map.rst](doc/pin_map.rst) | Pin groups per edge of A0 and B0, generated by `make pin-map` |
| [doc/design_review.rst](doc/design_review.rst) | Review findings of the plan and of the clock distribution, and the tests that cover them |
| [runs/runs.rst](runs/runs.rst) | Table of runs and their records |
