==========================================
Cofferdam-HDA implementation specification
==========================================

.. sectnum::

Cofferdam-HDA is the fill-triggered requote and hedge-delta accumulator of a
market-making ASIC. It takes option fills from two order gateways, keeps the
net delta and net gamma of each of 128 underlyings, raises a decaying fill
intensity on the strikes around every fill, and sends the quote engine a
64-bit request to widen or pull those strikes. Net positions that move past a
per-underlying threshold are reported to the hedger. The block covers 16,384
option series and is built in ASAP7 for a 1.5625 GHz core clock (640 ps).

The ports, data formats, registers, function and ordering rules are given in
doc/interface.rst. This document gives the structure, clocking, resets,
modes, floorplan, budgets and the sizes and margins behind them.

Structure
=========

The work is split over four identical slices of 32 underlyings each and a top
level. A fill goes to slice ``underlying[1:0]``, so neighbouring underlyings
land on different slices. The slice is hardened once and placed four times.
The top level exists in two revisions, A0 and B0, which share the RTL and the
slice layout and differ only in the top floorplan.

The units and their memories are listed in the table below.

==================  =========  =============================================================
Unit                Level      Content
==================  =========  =============================================================
Ingress             top        West registers of both fill inputs, parameter lookup
Dispatch            top        Per-slice queues, credits, one operation per slice per cycle
Parameter tables    top        Two copies of 128 x 64 (``fakeram7_128x64``), staging register
Greeks router       top        Greeks queue, slice selection
Requote merge       top        Per-slice requote queues, two-of-four merge, east output buffer
Hedge monitor       top        Four last-reported banks (``fakeregfile_32x46``), report queue
Register block      top        AXI4-Lite slave on ``s_axil_aclk``, counters, status
Clear walk          top        Zero fill of every SRAM row after a core reset
Window and input    slice      Fill registers, window and bank rows
Greeks banks        slice      Four 256 x 128 (``fakeram_256x128``), one word per four strikes
Intensity           slice      Four 128 x 64 two-port (``fakeregfile_128x64``), row flags
Accumulators        slice      Net delta and net gamma, two 32 x 46 two-port (``fakeregfile_32x46``)
Lanes               slice      W width multipliers and actions
Packer              slice      Request assembly and output register
==================  =========  =============================================================

Pipeline
--------

Every fill passes the stages below, and each fill produces exactly one
request. The left column counts clock edges from the edge that accepts the
fill. The plan takes 12 edges against the specification's limit of 14.

====  ================  ===============================================================
Edge  Unit              Work registered on this edge
====  ================  ===============================================================
0     ingress           Fill registered at the west edge
1     dispatch          Slice chosen, queue written or bypassed, parameter SRAM read
2     slice input       Fill registered in the slice, parameter word registered at top
3     slice window      Window, bank rows and accumulator address at the SRAMs, parameter
                        word registered again at top beside the slice
4     slice read        Greeks, intensity rows, net delta and net gamma registered,
                        parameter fields registered in the slice
5     slice             Own Greeks selected, product rows, intensity decay and bump
6     slice             Products of quantity with delta and gamma, heat gain product
7     slice accumulate  Net delta and gamma updated (one-cycle loop), heat and tilt terms
8     slice lanes       Width multipliers, position update at the slice output
9     slice lanes       Actions against the widen and pull levels, group maxima
10    slice packer      Request rotated and registered at the slice output
11    top merge         Four-way merge into the east output buffer
12    east port         Request beat transferred to the quote engine
====  ================  ===============================================================

The accumulators are read at edge 3 and written at edge 7, so up to four
earlier fills of the same slice are in flight when a fill reads. Each fill's
operand is replaced, stage by stage, by the newest in-flight sum of its
underlying, and at edge 7 the adder takes either that operand or its own
output. The loop therefore holds only the adder, the saturation and one 2:1
multiplexer. Intensity rows are forwarded the same way, by bank and row.

Queues and credits
------------------

The top keeps, for each slice, a fill queue of 4 entries written by both
inputs in arrival order, a requote queue of 12 entries and a hedge queue of
16. A fill is issued only when its slice has a credit in both result queues,
so nothing inside a slice waits. The requote credit loop is 11 cycles (issue
on edge 1, merge on edge 11, credit back on edge 12) and the hedge loop 15
cycles (report queued on edge 14, taken by the north register, credit back
on edge 16), so 12 and 16 credits sustain one fill per cycle per slice with
one cycle of waiting behind another slice's report. ``fill0_tready`` and
``fill1_tready`` are one registered decision. For every slice the dispatch
takes the entries that its queue will hold after the coming edge (entries
now, plus the fills in the ingress registers for that slice, less the fill
issued) and adds the fills that the present readies may admit on that edge.
Both readies are high in the next cycle only if that sum is at most 2 for
every slice, so the two fills that they may then admit never overflow the 4
entries. After a stall both inputs therefore stay closed until every queue
is down to 2, and a backlog drains instead of being refilled by one input
while the other waits. Each fill reads its parameter word from its own
input's table copy in the cycle after it is accepted, and a queued fill keeps
that word in its queue entry, so a commit that completes while the fill
waits does not reach it.

Window and banks
----------------

A Greeks word holds four adjacent strikes. In the slice the word of
underlying u and word index w lies in bank ``w[1:0]`` at row
``{u[4:0], w[4:2]}``. With W = 16 the window is four consecutive words, one
from each bank, so lane group j is wired to bank j and needs no crossbar. The
packer rotates the action codes by the window's starting bank instead. Below
16, a lane group takes one of at most four banks through a small multiplexer.

An intensity row holds eight 6-bit values, the two Greeks words of one bank
that share the row, with a 9-bit epoch stamp. The row of word w lies in bank
``w[1:0]`` at row ``{u[4:0], w[4:3]}``, half ``w[2]``. Decay is applied when a
row is read, and the fill writes back the whole row, decayed, bumped where
the window lies, and stamped. Two flags per row, in flip-flops, mark a write
in the current and in the previous period of 128 epochs. A row with neither
flag reads as zero. Because any value is zero after six epochs of decay, this
equals the decayed value, and a 9-bit stamp can never be more than 511
epochs old while a flag is set.

Clocks, resets and modes
========================

The clocks are listed in the table below. Their SDC names are fixed by the
sign-off limits.

==========  ===============  ========  ==================================================
SDC name    Port             Period    Use
==========  ===============  ========  ==================================================
clk         ``clk``          640 ps    Core clock, the MAC word rate
axil_clk    ``s_axil_aclk``  1280 ps   AXI4-Lite, divided by two outside the block
scan_clk    ``scan_clk``     10 ns     Scan shift, asynchronous to both
==========  ===============  ========  ==================================================

``axil_clk`` is divided from the same source as ``clk``, and each of its
rising edges is delivered within 50 ps of the coincident ``clk`` edge at the
pins, at every corner. An outside divider's output lags its input by 35 to
90 ps across corners, so the integration must balance it to this tolerance.
The SDC defines ``axil_clk`` on the same edge as ``clk`` with a source
latency range of -50 to +50 ps, so that setup and hold repair cover the
tolerance. Paths between the two clocks are then ordinary synchronous paths.
The two clock trees are built from separate ports and balanced against each
other at the top within 30 ps.

Each functional clock has its own reset (``rst_n`` for the core and
``s_axil_aresetn`` for AXI4-Lite). Both are asynchronous at the pins, pass
through a two-stage synchronizer, and act as synchronous resets inside,
because no ASAP7 scan flip-flop has an asynchronous reset. The minimum reset
length of 16 core cycles covers the synchronizer (two cycles of the slower
clock), the flag by which each domain sees the other's reset, and one
complete AXI4-Lite handshake. The effect of each reset alone is given in
doc/interface.rst.

The two modes are named ``func`` and ``shift``. In ``shift``, ``scan_mode``
and ``scan_en`` are 1, the clock multiplexers at both roots select
``scan_clk``, every clock gate is forced open by its test enable, and the
synchronized resets are held inactive. Full scan is inserted after synthesis:
flip-flops are swapped for scan flip-flops after the floorplan and stitched by
location after a first global placement. The top has two chains of its own,
and each slice two more, for ten chains in all.

Interfaces and budgets
======================

Port budgets count from the mean clock arrival at the registers. The
specification's budgets and the project's own are listed below.

==========================  ========  =======  =================================================
Ports                       Input     Output   Source
==========================  ========  =======  =================================================
``fill*_tvalid/tdata``      288 ps             Specification
``fill*_tready``                      288 ps   Own: the gateway samples it as it drives data
``rq_tvalid/tdata/tkeep``             416 ps   Specification
``rq_tready``               416 ps             Specification
``gw_*``                    320 ps    320 ps   Specification
``s_axil_*``                640 ps    640 ps   Specification, on ``axil_clk``
``hr_tvalid/tdata``                   256 ps   Specification
``hr_tready``               256 ps             Own: the same distance as the report data
==========================  ========  =======  =================================================

In shift mode every port has 2 ns of the 10 ns scan period each way, and in
functional mode the scan data pins keep the south edge's 320 ps.

Every slice port is registered inside the slice, and the top drives and
receives each one from a flip-flop across the band, so each path between the
levels is one flop-to-flop hop. On slice outputs the top takes 440 ps of the
period for up to about 350 ps of buffered wire across the band and its own
register's setup, and the slice keeps 200 ps for its clock-to-output (60 to
90 ps), the 19 ps uncertainty and up to about 60 um of wire with one buffer.
On slice inputs the top takes 360 ps and the slice keeps 280 ps. The fill and
Greeks write clock gates take their enables straight from the pins, and after
the clock tree a gate's clock leads the registers behind it by the depth of
its own branch, so in the first routed slice (run R07) 200 ps left the write
gate's enable short by 54 ps. The slice's input delays are therefore
360 ps and its output delays 440 ps, each with a minimum of 0 that leaves the
top's clock-to-output as margin for skew between the two trees.

The budget of ``rq_tready`` leaves 205 ps after the derated launch, so ready
updates only the output buffer's read pointer and two valid bits. The request
data leaves through a multiplexer selected by the registered pointer, with no
flip-flop after it, because the tick-to-trade path allows no flop at the
distant quote engine.

Memories
========

The 46 SRAMs are the kit's macros, each behind a wrapper of the project's own.
The kit ships no usable model for the register files or for
``fakeram7_128x64``, so the project's simulation models stand in sim/macros/.
The table below lists them.

==============================  ===================  ===============  =========  =====  =====
Use                             Macro                Size (um)        Per slice  Top    Total
==============================  ===================  ===============  =========  =====  =====
Greeks                          fakeram_256x128      16.72 x 84.0     4                 16
Intensity                       fakeregfile_128x64   8.36 x 33.6      4                 16
Net delta and net gamma         fakeregfile_32x46    6.08 x 16.8      2                 8
Last reported net delta         fakeregfile_32x46    6.08 x 16.8                 4      4
Parameters                      fakeram7_128x64      16.72 x 21.6                2      2
==============================  ===================  ===============  =========  =====  =====

All macros have their pins on the left edge on M4 and block M1 to M4. Their
clock-to-output is 218 ps in a typical-only view, which sign-off derates by
10%, so every SRAM output is registered before any logic. A two-port read of
an address written on the same edge is never issued, and the models return X
for it.

No SRAM has a reset. After a core reset, the clear walk writes zeros into
every Greeks, accumulator, last-reported and parameter row, all banks in
parallel, in 256 cycles. Every port, AXI4-Lite included, stays not ready
until it ends, so a parameter write taken after the walk can never be erased
by it. A write whose second half was taken before the walk ended is still
answered, and a commit that it makes during the reset or the walk is lost,
since the walk has the tables' write port. Fills wait in addition for
``CTRL.FILL_EN``, which a core reset clears.

Floorplan
=========

The top logic lies in a horizontal band between the two slice rows, and the
slices are placed as a 2 x 2 array around it. Top signals cross the slices
north to south on M7, which the slices do not use, and east to west on the
M6 tracks that the slices' own M6 straps and wires leave free, because the
band alone has too few tracks for the buses that cross it (1,713 nets
against 1,253 tracks when the abstract closed M6). Neither level's SPEF holds
the coupling between the two levels' wires. Extracted together once
(``make coupled-timing``, run R45), it costs up to 6.5 ps of setup at SS on
paths within 5% of the period of failing, at the top and in the slices
alike, and up to 3 ps of hold at FF inside the slices. The slice keeps more
margin than that, and the tops do not. The south row is placed R0
and the north row MX, so both face the band.

The slice is cut into four columns, one per lane group. Each column holds its
Greeks bank at the slice's far edge and its intensity bank beside it, with the
macro pins turned towards the column's lanes. The accumulators and the packer
sit near the pins, and all slice pins are on the edge that faces the band.
The slice is sized so that its content at the start of placement (synthesized
cells with scan flip-flops, taps and macros) fills 62% of the core. Clock
tree, repair and hold buffers then raise the utilization by a few points.

The A0 top is a rectangle 1.05 wide to 1 tall. The two columns are separated
by one plain channel of at most 12 um, which carries the south pins' routes up
to the band. The band holds the west ingress and dispatch with the parameter
SRAMs, the Greeks router and register block in the middle, and the requote
merge with its output buffer at the east end. In A0 a north strip of 6% of
the die height lies above the north slices. Its rows are removed before
placement, so the top logic is placed and clocked as in B0. A first fence of the
report side of the hedge monitor in the strip (run R18) left 135 um of wire
across the north slices inside the report select, which missed by 305 ps,
where the same crossing as an output path to ``hr_tdata`` has the port's
whole budget. The monitor's lanes and its
four last-reported banks sit at the centre of the band in both revisions,
because each bank's write enable comes combinationally from its lane's
decision, and a lane split from its bank across a slice row missed the clock
by far (see runs/). West and east pins lie at the ends of the
band, clear of the strip. South pins sit around the channel and in front of
the south slices, and north pins along the north edge over the columns.

B0 removes the north strip. The strip is 20.520 um high, which is 6% of A0's
height rounded up to whole rows of 0.27 um, so B0 is at most 94% of A0's
height. The revision comparison (``make revisions-compare``) holds B0 to that
94% and reads the strip height from the sentence before, so that the figure
is stated once. The die keeps its width, its south, west
and east pins and its slice positions, and the north pins keep their order
and x offsets on the lowered edge. The band is sized in A0 so that B0 holds
all top logic, placed and repaired, at no more than 70% of its rows and
memories. The floorplan estimates this from the synthesized cells with scan
flip-flops, 5% of growth through placement (port buffers and repair), taps
and memories, over the band's row span less the row halos at the slice
edges, and widens the die in steps of the macro grid until the estimate is
62% or less. The first estimate counted the band's whole area against the
cells as synthesized, and B0's placed rows came out 95.6% full (run R21),
which left no room for the clock tree's hold repair and overflowed global
routing. The band is 47.79 um high.

The first estimate was a slice of about 181 x 152 um (72,000 cells at about
0.13 um2, 9% for scan flip-flops and 6,950 um2 of macros at 62%) and a die of
about 374 x 356 um for A0 and 374 x 335 um for B0. The outlines were fixed
from measured area at RTL freeze.

RTL freeze
----------

The RTL is frozen at commit 683b6c5, after the first routed pass of every
level. From then on, every RTL change needs a reason from a report, a review
or a failing test. The outlines that the floorplan reached are listed in the
table below, and each level's sign-off configuration holds them as goals.
The top outlines were enlarged after the freeze, with the RTL unchanged,
when B0's placed band was found 95.6% full (run R21, see above). The
outlines at the freeze were 342.360 x 326.160 um for A0 and
342.360 x 306.720 um for B0.

The changes made to the RTL since the freeze are listed in the table below,
each with the report that called for it.

====================  ==========================================================
File                  Change and reason
====================  ==========================================================
hda_clock_mux.v       The clock root select is built from an inverter and an
                      AO22 kit cell. Synthesis had built it as an OA222 with
                      the function clock on two pins, so every check against
                      a reference register took its early and late clock
                      arrivals through different pins and tree buffers (R31,
                      ``rq_tready`` hold path in A0, about 10 ps a check).
hda_top_dispatch.v    Both fill readies come from one room test, so that a
                      slice's backlog drains after a stall. With ``fill1_tready``
                      on a stricter test than ``fill0_tready``, fill1 stayed
                      shut while fill0 fed the slice that held the backlog, and
                      the block fell to one fill per cycle (bench run
                      ``fill_rate``).
hda_top_axil.v        The AXI4-Lite transaction state is reset by the AXI4-Lite
                      reset alone. A core reset had dropped transactions whose
                      address or data had been taken, which no AXI4-Lite master
                      can recover from (bench run ``axil_core_reset``).
====================  ==========================================================

=========  ==========  ===========  ============
Level      Width (um)  Height (um)  Area (um2)
=========  ==========  ===========  ============
Slice      160.488     135.000      21,665.9
A0 top     355.320     338.310      120,208.3
B0 top     355.320     317.790      112,917.1
=========  ==========  ===========  ============

Timing plan
===========

The timer runs at SS, 0.63 V, 100 C with 5% OCV, 19 ps setup and 8 ps hold
uncertainty, and hold is also checked at FF. Long paths are fixed in the RTL
until placed slack at SS with scan flip-flops, clock gates and derates is
within 5% of the period (-32 ps).

The three risks of the requirements are met by structure. The Greeks read goes
to fixed lane groups, so no bank output fans out across the slice. The
accumulate loop holds only the adder, the saturation and the forward
multiplexer. Requote ready reaches only a pointer and two valid bits at the
east edge.

SLVT cells are limited to 28% of cells. The clock distribution is planned
by hand at both levels, as described in the next section.

The routed tops are repaired on extracted parasitics with both corners
loaded. The port budgets count from the register nearest the mean arrival,
which differs between SS and FF, so a last stage times one corner a session
and swaps cells between the R, L and SL flavours, which share footprints,
on the paths within 10 ps of setup or 3 ps of hold. The 10 ps cover the
difference between the flow's parasitics and sign-off's on long wires
(run R46).

Clock distribution
==================

Every port budget counts from the mean clock arrival over the port's
registers, and the timer gives a port path no common-path credit against
that reference. A setup check at a port therefore loses the difference
between the reference's late and the capture register's early arrival, and
a hold check the difference between the capture's late and the reference's
early arrival. With the 5% derates and the spread of the registers, each
difference was measured at about 13% of the mean arrival (82 ps at 626 ps
at SS, run R34d), where the ``rq_tready`` path was left a setup and hold
window of about 2 ps. The window is bounded by one setup and one hold
check, so it grows by about 0.26 ps for each picosecond that the mean
arrival falls. The distribution is designed for a mean arrival at the
registers of both levels of about 400 ps at SS, which opens that window to
about 60 ps, and the registers of both levels are balanced to each other
at that mean.

Latency budget
--------------

The budget at SS is given in the table below, stage by stage from the
``clk`` pin. The slice figures count from the slice's own pin, as its timing
view gives them.

=========================================================  ========
Stage                                                      Budget
=========================================================  ========
Pin to the entry buffer beside it                          10 ps
Entry buffer and trunk up the channel, about 160 um        45 ps
Root select (AO22 of the clock multiplexer)                40 ps
Root of the band tree                                      40 ps
Four halving levels of the band tree                       150 ps
Leaf driver                                                40 ps
Clock gate copy, or the buffer standing in for it          40 ps
Top registers, sum                                         365 ps
Slice branch from the root select: centre and arm buffers  110 ps
Slice tree from the slice pin to its registers, mean       200 ps
Slice registers, sum                                       405 ps
=========================================================  ========

The side that comes out early is delayed at its head in steps of about
25 ps, so both levels settle at the later of the two sums, within half a
step of each other.

Top
---

The three clock pins (``clk``, ``s_axil_aclk``, ``scan_clk``) stand at the
south edge in front of the channel between the south slices, at the same
coordinates in A0 and B0. Four short rows at the channel's foot hold the
first buffer of each clock, a BUFx24 fixed beside its pin. The trunk from
that buffer runs up the channel on M6 and M7 at double width and spacing to
the two root selects, which stand at the middle of the band above the
channel. The selects are taken in SLVT, because the AO22 of the clock
multiplexer is the weakest cell on the path.

The core select drives two branches. The slice branch is an H of its own: a
buffer at the centre of the band and one arm buffer in each column, level
with the centre and midway between the column's two slice clock pins on the
band-facing edges. The register branch is a binary tree along the band,
whose root stands at the middle of its sinks' span and which halves the
span at each of four levels, so that every path from the root has the same
wire lengths. Below it, leaf drivers (BUFx16f) serve clusters of at most 14
sinks within 30 um. The sinks are copies of the clock gates, each driving at
most 20 registers within 20 um, buffers (BUFx6f) in front of the ungated
registers in the same clusters, and one buffer (BUFx16f) for each SRAM, set
over an M5 strap. The upper nets of both branches have double width and
spacing on M6 and M7. The AXI4-Lite tree is built the same way from its own
select and is then delayed to the core registers' mean arrival.

The slices' mean internal arrival is written beside each slice view (the
slice's views stage measures it over every register and SRAM clock pin).
After the tree is built, the top's registers are compared with the slice
pins' arrival plus that mean, and the earlier side gets a chain of BUFx12 at
its head. A0's north strip has no rows, so that A0 is placed and clocked as
B0.

Slice
-----

The slice's pin stands on the band-facing edge at the middle of the slice.
Its root buffer stands at the centre of the slice's sinks, and drives about
nine branch buffers, each serving a region of at most 70 um, which drive
about 65 leaf drivers. The leaves feed copies of the clock gates and the
SRAM and ungated-register buffers as at the top. The pin, root and branch
nets have double width and spacing on M5 and M6. The tree builder had grown
an H-tree six stages deep with two more stages below each clock gate, for a
mean arrival of 280 ps at SS (run R34d).

Cost
----

Copying the clock gates adds their enable's fan-out, which repair buffers.
The planned trees have more local skew between neighbouring registers than
the tree builder's, and the shift paths between such neighbours, and the
paths between the core and AXI4-Lite trees, which share no clock path below
the pins, take hold buffers (about 4,300 at each top after the tree).

Power
=====

Slices use M1 to M6, and their supply pins are on M6. The top routes signals
on M1 to M7, and M8 and M9 carry a power mesh only. The mesh is fed from the
package's bumps, 16 um pads with one rail's bumps every 50 um and the other
rail's offset by half a pitch. This package plan is fixed. Several M9 straps
pass under each pad, and the points where they do are the sources.

The 3% static drop is shared as 1% inside the slice and 2% at the top, since
the drops of the two levels add. At this bump plan 2% holds to about
2.4 W/mm2. B0 is the smaller die (about 0.125 mm2), which allows about
300 mW, and a slice of about 0.0275 mm2 at the same density allows about
66 mW. The budget at the SS workload is therefore 300 mW for both revisions,
at most 66 mW per slice and 36 mW at the top. The SRAMs' stated power is
31 mW per slice and 10 mW at the top. Clock gating on idle lanes and queues
holds the flip-flops' clock power.

The budgets count each SRAM at its stated power. The sign-off power figure
adds the stated power to the SRAM model's own Liberty power, whose clock pins
take 1.345 pJ an edge (about 4.2 mW a clock pin at 1.5625 GHz), so it counts
a register file that is clocked every cycle at about 8.6 mW. The budget check
(``make power-budget``) therefore replaces the SRAM rows of each run's
instance table by the stated figures. A slice's workload power is checked
against its share before its layout is frozen, because B0 reuses that layout
and the bump plan cannot change.
