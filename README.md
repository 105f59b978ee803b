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

## Status: release 1.1 at commit f4382f3

Release 1.1 is the design, flow and layouts of commit f4382f3. Its figures
come from run R47, a `make signoff` of that commit from a clean checkout,
whose top sign-off runs and own checks were run again on the same build
after the first attempt ran out of memory (verdict lines in
[runs/r25_threshold_swaps.rst](runs/r25_threshold_swaps.rst)).
Later commits change records and documents only. The slice is signed off.
Both tops pass every sign-off check but one deck rule, which is a 'tool:'
row of [signoff/pending](signoff/pending), so they end SIGNOFF OPEN and are
not signed off.

| Level | Verdict of `signoff run` | Open items |
|---|---|---|
| `hda_slice` | SIGNOFF PASS | none |
| `hda_top_a0` | SIGNOFF OPEN | deck rule M4.W.3 (934 markers, 'tool:') |
| `hda_top_b0` | SIGNOFF OPEN | deck rule M4.W.3 (890 markers, 'tool:') |

**Signed off:** the slice `hda_slice` (SIGNOFF PASS).

**Not signed off:** the tops `hda_top_a0` and `hda_top_b0`. Open items:

- Deck rule M4.W.3 at both tops (A0 934, B0 890 markers), a 'tool:' row.
  Every marker lies inside an SRAM nested in a slice, on the slice's own M4
  to M5 power via over the SRAM's M4 rail, where sign-off reads the SRAM
  inside the slice's GDS as empty. The slice's own run, which checks the
  deck over the same vias with the SRAM's pins drawn, passes and stands in.
  Drawing the pins into the slice GDS was tried (R36c, R36d) and made
  sign-off judge the kit's pin geometry instead. The row was tried again on
  sign-off 1.6d in R47 with the same result.
- The project's own checks that do not pass, each listed in
  signoff/pending, so `make signoff` ends with these two steps failed: the
  slice's clock tree against its plan's budgets (`make clock-tree`: mean
  arrival 206.1 ps and spread 36.8 ps at SS from its pin, against about
  200 ps and 30 ps, three attempts; each top and the flat view pass), and
  the second equivalence step at the tops (`make equiv-top-a0`: the placed
  netlist against the RTL passes; the last netlist against the placed one
  ends undecided on the clock tree's copies of the top's clock gates, 1542
  registers without a partner, while sign-off's own equivalence check
  passes at both tops).
- Setup and hold at the tops have no margin for the coupling between the
  top's wires over the slices and the slices' own wires, which neither
  level's extraction holds. Extracted together once (`make
  coupled-timing`, run R45), it costs paths within 5% of failing up to
  6.5 ps of setup at SS, at the top and in the slices, and the slices'
  paths up to 3 ps of hold at FF. The slice keeps that margin; the tops
  (A0 setup +4.7 ps and hold +1.5 ps, B0 +4.2 ps and +1.1 ps) do not.

## Targets and results

Each figure is from the release run R47 at commit f4382f3 unless
another run is named. Runs are listed in [runs/](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Fill throughput, workload | at least 2000 fills per 1000 cycles | 2000 | bench `test=workload`, R47 |
| Two fills per cycle after stalls, fair shares | two fills per cycle (interface, Flow control) | 2000 per 1000 cycles after Greeks writes and output stalls; 500 and 500 with both inputs on one slice | bench `test=fill_rate`, R47 |
| Fill to first requote, uncontended | at most 14 cycles | 12 | bench, R47 |
| Fills on one underlying | accumulate in consecutive cycles (1000 per 1000 cycles) | 1000 | bench `test=same_underlying`, R47 |
| Setup at 640 ps, SS, 5% OCV, 19 ps | no negative slack | slice +14.4 ps; A0 +4.7 ps; B0 +4.2 ps | R47 |
| Hold with 8 ps, SS and FF | no negative slack | slice +8.2 ps; A0 +1.5 ps; B0 +1.1 ps | R47 |
| Clock port skew | 32 ps (64 ps on axil_clk) | slice 20.5 ps; A0 20.3 ps on clk, 13.8 ps on axil_clk; B0 21.6 ps on clk, 14.5 ps on axil_clk | R47 |
| Mean clock arrival at the top's port registers, SS | about 400 ps (clock plan) | A0 383.2 ps, B0 373.1 ps; slice insertion 206.1 ps (plan about 200 ps), spread 36.8 ps (plan about 30 ps) | `make clock-tree`, R47 |
| Flat timing across the hierarchy | no negative slack | setup A0 +2.0 ps, B0 +1.4 ps; hold A0 +4.6 ps, B0 +3.1 ps; crossings setup A0 +12.6 ps, B0 +11.2 ps, hold A0 +21.5 ps, B0 +21.7 ps | `make flat-timing`, R47 |
| Flat timing with each level's metal in the other's extraction | no negative slack | A0 setup -10.0 ps (AXI4-Lite inputs over `u_slice1`), B0 +1.8 ps; up to 6.5 ps of setup and 3 ps of slice hold lost to the coupling | `make coupled-timing`, R45 on the R46 layouts |
| SLVT share | at most 28% of cells | slice 14.2%, A0 chip 14.9%, B0 chip 14.8% | `make slvt-share`, R47 |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.79% and 0.87%; A0 top 1.85% and 1.89%; B0 top 1.86% and 1.88% (VDD and VSS, at the bump feed points) | R47 |
| Power at the SS workload | 300 mW (66 mW per slice, 36 mW top) | with each SRAM at its stated power: slice 46.8 mW, A0 top 34.7 mW and block 222.0 mW, B0 top 34.4 mW and block 221.8 mW; sign-off's figure, with the SRAM models' Liberty power on top: slice 115.7 mW, A0 540.4 mW, B0 540.2 mW | `make power-budget` and sign-off, R47 |
| Top utilization, placed | B0 at most 70% of its rows | A0 67.4%, B0 67.4% | floorplan check on the placed layouts of f4382f3 |
| B0 outline | at most 94% of A0's height, the freeze's area | 317.790 um of 338.310 um (93.93%), 112,917 um2 | `make revisions-compare`, sign-off goals, R47 |
| Router DRC, deck DRC, LVS | none | router 0 at every level; deck: slice pass, A0 934 and B0 890 M4.W.3 markers inside the slices' register files (pending, 'tool:'); LVS pass at every level | R47 |
| Equivalence with the RTL | proved | slice: both steps pass; tops: placed netlist passes, last against placed undecided (pending); sign-off's check passes at every level | `make equiv-*` and sign-off, R47 |
| Scan | every chain shifts | pass at every level | `make scan-shift`, R47 |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off, R47, A0 |
| Mutants | sign-off bars | A0 90% (27 of 30), control 90% (18 of 20); slice 93.3% and 90% | sign-off, R47 |

Cell counts at the latest synthesis are 38,446 per slice (planned 72,000)
and 34,975 at the top. The slice is at the largest window (W = 16), so its
count stands as measured.

## Other open items and weaknesses

- Five mutant survivors in A0's draws (sign-off's bars are met): the
  slice's clock gates held open, a Greeks bank's chip enable held on and
  the AXI4-Lite clock select's scan input, which no port sees in
  functional mode from a reset (runs/r19_mutant_survivors.rst), the epoch
  armed flag, and, new in R47, the dispatch's parameter write for the
  second input held on (`u_dispatch.write_second_valid` stuck at 1 in
  slice 0's queue). The bench run `fill_rate` now ends with a case that
  queues fills of different parameter words in slice 0 while fill1 offers
  fills of other words, which fails on the RTL with that write held on;
  sign-off's mutant draw has not been run again on it.
- Power: sign-off adds each SRAM's stated power to the fake SRAM model's
  own Liberty power (about 69 mW per slice against the 31 mW stated), so
  its block figure (540.4 mW for A0) is over the 300 mW budget. With each
  SRAM at its stated power (`make power-budget`) every budget is met. Both
  figures rest on the kit's typical-only SRAM views and are estimates.
- The top's timing results move by several picoseconds with any change
  upstream in the flow. The threshold swap stage (`flow/top/vt_swap.tcl`)
  times each corner in a session of its own and works on every path within
  10 ps of setup and 3 ps of hold, because the flow's parasitics read a
  long channel wire 9.8 ps better than sign-off's (run R46). A longer wire
  could differ more.
- CI routes every level and runs the routed repair and the threshold swap
  stage. The last CI run that landed took 51 minutes, against an aim of 30
  minutes. A run of `.ci/run` on f4382f3 passed its first 13 steps
  (through the routed slice) and was stopped, because beside the release
  run it ran the machine out of memory.
- The hand-off views are built by `make handoff` and checked by `make
  handoff-check` (both pass on the layouts of the release run R47), but
  sign-off has not been run on them, and the tops' abstracts have been
  read by a timer only (doc/integration.rst).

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
| `make coupled-timing`, `make coupled-timing-bad` | Flat timing of both tops with each level's metal added to the other's extraction, against the plain flat view, and its runs on bad inputs; outside CI and `make signoff` |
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
| [doc/design_review.rst](doc/design_review.rst) | Review findings of the plan, of the clock distribution and of the changed fill-ready and AXI4-Lite reset rules, and the tests that cover them |
| [runs/runs.rst](runs/runs.rst) | Table of runs and their records |
