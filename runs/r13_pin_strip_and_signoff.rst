==========================================================
R31 Slice pin strip, grid halo and the whole sign-off pass
==========================================================

R30 left the tops with deck DRC markers at the slices' pin edges (M5
vertical spacing and V5 spacing in A0, M5 in B0), 934 M4 width markers over
slice 3 and the router's V6 cut-spacing markers, besides the timing and
drop misses. These runs changed the slice abstract's pin strip, tried a
wider grid halo around the slices, traced the M4 markers, and ended in a
whole sign-off run at every level. The RTL is unchanged from the freeze.

Runs
====

The table below lists each run, what changed before it and what it found.
R31a and R31b were made on the tops. R31c is the whole pass, at commit
696db3d for the tops and with the slice's run on its unchanged layout.

=====  ==============================================  ==============================================================
Run    Change before the run                           Finding
=====  ==============================================  ==============================================================
R31a   slice's M5 wires and V5 cuts written into the   A0 whole run: M5 and V5 spacing markers gone, router clean;
       abstract's pin strip; core straps 1 um clear    routing check 952 M5 end-of-line keep-out faults at the pins;
       of every slice edge                             port skew 43.5 ps at SS (limit 32 ps); setup -66.6 ps,
                                                       hold -9.8 ps; B0 setup -42.1 ps, hold -11.3 ps
R31b   wires on pin tracks left out of the strip;      A0 and B0 routing check and port skew pass; router: 12 V5
       halo restored at the pin edges alone            cut shorts against the slices' vias on pin tracks
R31c   V5 cuts on pin tracks left out as well          whole sign-off pass, below
R31d   A0's pending rows for the cleared M5 and V5     A0 whole run again, OPEN with the same figures
       markers removed
=====  ==============================================  ==============================================================

Pin strip
=========

The abstract closes every layer over the slice but M6, and leaves a strip
0.15 um deep open on M5 along the north pin edge. The slice's own M5 wires
and V5 cuts in that strip were not in the abstract, so the top's router
could end a wire within 40 nm of a slice wire's tip, or drop a cut beside a
slice cut. The A0 deck found both at two places in R29.

The strip now carries the slice's M5 wires and V5 cuts as obstructions
(``flow/slice/views.tcl``). A wire or cut on a pin's track belongs to the
pin's own net, since pins stand on every second M5 track, and is left out.
As obstructions, those wires read as end-of-line keep-out faults under the
ends of the top's wires on the pins (R31a, 952 faults in sign-off's
routing check), and those cuts as cut shorts where the top's router put its
own via on the slice's (R31b, 12 in the router's report). Two wires and four
cuts remain in the strip. The deck's M5 and V5 spacing markers at the pin
edges were gone in R31a and in R31c.

Grid halo
=========

The slices' macro grid kept its 1 um halo at the north and south pin edges
alone, so core M6 straps ran onto the slices' M6 supply pins at the east
and west edges. A halo on every edge cleared the router's 16 V6 cut-spacing
markers in R31a. It also moved the top's placement and tree, and in A0 the
hedge report registers in the north strip came out 44 ps ahead of the mean
clock arrival at every corner, past sign-off's 32 ps window for registers on
port paths (136 of 734 port registers). The halo was restored to the pin
edges, the port skew passed again, and the router's 16 V6 markers are back.

=================================  ==========  ==========
A0                                 R31a        R31c
=================================  ==========  ==========
Router's V6 cut-spacing markers    0           16
Port skew at SS                    43.5 ps     pass
Deck M5.S.2 and V5.S.1-2-3         0           0
=================================  ==========  ==========

M4 width markers
================

Every M4.W.3 marker of the A0 deck in R31a (986 in the sampled windows)
lies inside the outline of an SRAM of a slice (the intensity register files
and the delta and gamma accumulator register files), by the slices' DEF
placement and the top's GDS. Each marks the M4 enclosure of the slice's own M4 to M5 power
via (``VIA45_1_5_58_58``, 96 nm tall) that lands on the SRAM's M4 supply
rail. The fake SRAMs have no layout. Sign-off takes the top's own SRAMs as
their LEF pins, but reads the SRAMs inside the slice's GDS as empty, so the
enclosure stands alone at the top. The slice's own run takes its SRAMs as
their LEF pins and passes the deck, and its 48 sampled windows hold 181
of these via enclosures. In R31c the 934 markers fell
in all four slices. They are listed as a limitation of the command, not a
fault of the top's wiring, and the slice's run stands in for them.

Requote port window
===================

The requote outputs and ``rq_tready`` are timed against a register of the
top's tree with 65% of the period outside on both sides, so each side keeps
224 ps. The timer gives a path against a reference pin no common-path
credit, and the 5% derates on a tree about 640 ps deep take about 63 ps
from each setup and each hold check. Both checks of R31a failed at SS on
the same ready path: setup by 66.6 ps into ``show_lower[17]``, clocked 28
ps before the reference, and hold by 5.1 ps into ``show_lower[9]``, clocked
35 ps after it. In R31c the routed repair left the ready path without hold
buffers, setup on it reads -22.3 ps and hold -48.3 ps at SS on its 41
registers. The ready-path registers' clock arrivals spread over about 60 ps
against the reference, and the clock root multiplexer, which synthesis
built as an OA222 with the clock on two pins, adds about 9 ps of its own to
each check. Closing the interface needs the ready-path registers on one
leaf at the reference's arrival, a clock multiplexer with one clock pin,
and a shallower tree at the top.

Flat timing
===========

The flat check takes port budgets against the register nearest the mean
arrival over the whole flat design, and the slices' registers outnumber the
top's, so the reference is a slice register about 195 ps ahead of the
top's requote registers. The port paths therefore read worse in the flat
check than in sign-off (``rq_tready`` hold -47.2 ps at SS in A0). The
tree balances the top's registers to the slice view's maximum clock-tree
path (about 300 ps at SS), while the slice's registers sit between 211 and
300 ps behind its pin, so the top's registers run late against most of
the slices' registers. Every crossing hold path passes, and the worst
crossing setup path is the scan input of slice 2 in functional mode.

Whole pass
==========

The slice's whole run (R31c) passes. Each top's run has every miss listed in
signoff/pending. The A0 run of R31c failed its DRC item only on the two
pending rows for the M5 and V5 spacing markers, which no longer matched
anything, and the rerun R31d with those rows removed reads OPEN with the same figures. The
table below gives the main figures.

======================  ==============  ==================  ==================
Figure                  Slice           A0                  B0
======================  ==============  ==================  ==================
Verdict                 PASS            OPEN (R31d)         OPEN
Setup at SS             +14.8 ps        -42.1 ps            -55.8 ps
Hold, worst corner      +8.6 ps         -48.3 ps (SS)       +1.9 ps
Port skew               pass            pass                pass
Static drop, VDD/VSS    pass            4.19% / 4.58%       3.28% / 4.91%
Deck DRC                pass            934 M4.W.3          886 M4.W.3
LVS                     pass            pass                pass
Power (sign-off)        114.9 mW        535.2 mW            535.4 mW
======================  ==============  ==================  ==================

The verdict lines of the three runs are below.

::

    SIGNOFF PASS hda_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hda_top_a0 (not signed off): 26 passed; open: ir, drc, slack; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN hda_top_b0 (not signed off): 26 passed; open: ir, drc, slack; not applicable: frozen, antenna, rebuilt, faults, record

The worst items of the tops read as follows (A0, then B0).

::

    fail setup/func/SS: -0.042082 ns (at least 0), u_clear.clearing$_DFFE_PP_/QN to u_hedge.g_slice[2].u_lane.u_bank.u_macro/wdata_in[1]; 118 of 34198 endpoints miss
    fail hold/func/SS: -0.048312 ns (at least 0), rq_tready to u_requote.entry_valid[0]$_DFF_P_/D; 41 of 34186 endpoints miss
    fail drop/VSS: 4.5789 % (at most 2), 28.8 mV at u_hedge.g_slice[1].u_lane.u_bank.u_macro (163.744, 158.4)
    fail setup/func/SS: -0.0558 ns (at least 0), rq_tready to u_requote.show_upper[10]$_DFF_P_/D; 190 of 34198 endpoints miss
    fail drop/VSS: 4.9078 % (at most 2), 30.9 mV at u_hedge.g_slice[1].u_lane.u_bank.u_macro (163.744, 158.4)
    fail rule/M4.W.3: 886 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (196.44, 104.21) in hda_top

The project's own checks ran on the same layouts. The scan shift
simulation, the four-state check, the SLVT share (A0 chip 14.2%, B0 chip
14.7%), the floorplan check, the bump feed points and equivalence at every
level pass. The power budget check passes with each SRAM at its stated
power (A0 block 216.7 mW, B0 block 216.8 mW against 300 mW). Flat timing
fails and is pending.

Grid for the static drop
========================

Side runs R32 tried a stronger top grid on the R31a state (halo on every
slice edge, the first pin-strip abstract), read by sign-off's drop, slack
and routing checks alone. They were not carried into the flow of R31c, so
the whole pass keeps the R29 grid.

Sign-off counts each hedge bank at about 10.1 mW (16 mA a rail), and the
four banks draw 64 of the 119 mA that the top takes on each rail, within
55 um of the band's centre. No bump column of a bank's worst rail stands
over it, and the nearest M9 strap of that rail was about 20 um away. The
drop fell into three parts: the M8 run from the bump columns (two or three
M8 straps over a bank carried 78% of its current), the bank's own grid from
the centre of its M4 pins up through the V4 arrays and M5 to M7, and row
ends beside the banks that were fed from one side over 5 to 6 um of M1 and
M2.

The trial grid had M8 and M9 straps of 1.96 um, M8 offset so that each
bump row lies 1.56 um from an M8 strap of its own rail, one M9 strap of the
other rail on each side of every pad (a vertical strap of each rail every
25 um), bank grids of nine 0.408 um M5 straps alternating between the rails
with VSS on the pins' centre line, wider M6 and three M7 pairs, an M5 pair
at each row end beside a memory, and core straps 1 um clear of the
memories. The grid generator drops an M9 strap within about 2 um of another
of its net, and keeps 0.408 um bank straps of both rails only at a pitch of
1.152 um or more, which set the strap counts.

The table below compares the drop before and after, each with the layout
rebuilt.

==============  ==========  ==========  ==========  ==========
Figure          A0 before   A0 after    B0 before   B0 after
==============  ==========  ==========  ==========  ==========
Drop on VDD     4.00%       2.68%       3.12%       2.43%
Drop on VSS     4.33%       2.62%       4.70%       2.96%
Setup, SS       -66.6 ps    -26.5 ps    -42.1 ps    -51.3 ps
Worst hold      -9.8 ps     -41.4 ps    -11.3 ps    met
==============  ==========  ==========  ==========  ==========

The grid alone does not reach 2%, since M8 and M9 are at their width limit.
What remains needs the banks under their worst rail's bump columns, power
routing between the bumps, or bank current nearer the stated figure (the
register file's Liberty counts about 8.6 mW against 1.5 mW stated). Deck
DRC, LVS and the port skew were not run on the trial layouts.
