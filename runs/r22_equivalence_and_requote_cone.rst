=====================================================================
R40 and R41: equivalence in two steps, the requote cone and release
=====================================================================

Runs: R40a, the R39 layouts rebuilt from committed files in an empty build
folder (commit ccbcce7; every layout came out byte for byte as before, the
flow being repeatable at fixed thread counts); R40b, trials of the requote
ready cone on both tops (working copies, taken back); R40c, a first
release run, ``make signoff`` from a clean checkout of commit 854f933;
R41a, partial sign-off runs on the port buffer change; R41, the release
run from a clean checkout of commit 23a1425. The slice layout is the one of
R38 and R39 throughout (commit fbe09bf onwards).

Equivalence of the layouts with the clock gate copies
=====================================================

Before
------

Since the slice's clock tree was planned by hand (R37), the tree stage
copies each clock gate once for every cluster of up to 20 of its registers:
the slice's last netlist holds 709 clock gate cells against 66 after
placement. ``make equiv-slice`` compared the last netlist with the RTL in
one job, with free registers. On the R39 slice it ended with no answer
after 719 s: the search for a relation between the registers used up its
share of the budget at 717 s without finding one, and 9077 registers were
left without a partner (the checker's own lines are kept with the job
files under tools/).

The same job with the tool's options for clock gate copies (copies taken as
enables, cloned gates allowed) also ended with no answer. A check that
cannot decide fails, so the CI step would have failed on these layouts.

Cause
-----

With free registers the search has to find, for each register of the
netlist, the RTL register that it stands for. The copies of a gate split
each enable into up to 12 clock nets, and the search no longer found the
relation in its budget. The registers themselves are not copied: their
names do not change between placement and the last netlist.

Fix
---

Each level is now proved in two steps (tools/equivalence.mk):

1. The placed netlist (scan stitched, before the clock tree: the slice's
   ``6_place.v``, a top's ``4_place.v``) against the RTL, as before, with
   free registers, the synthesis stages as hints, and ``scan_en`` and
   ``scan_mode`` held at 0.
2. The last netlist against the placed one, register by register from the
   first frame, with no input held, and with each copy of a clock gate
   taken as the gate that it copies (tools/equivalence/layout.yaml).

Step 2 is the stronger claim (paired registers, no constants), so the two
together say that the last netlist equals the RTL under step 1's
constants.

After (R40, slice)
------------------

============================  =============================================  ======
Job                           Result                                         Time
============================  =============================================  ======
slice, placed against RTL     equivalent, free registers, one-way power-up   13 s
slice, last against placed    equivalent, registers paired from frame one    2 s
============================  =============================================  ======

The new bad case, ``make equiv-layout-bad``, swaps the D and SI pins of the
flop of ``u_control.stage_valid[10]`` in a copy of the last slice netlist.
Step 2 does not pass on it (no answer) and names that flop's data input,
``u_control.stage_valid[10]$_SDFF_PP0_``, as the one point that differs.

Once it has found a difference the tool no longer takes the gate copies as
their gate, so the verdict is "no answer" rather than "not equivalent"; the
bad case therefore checks that the job fails and that the named point is
the edited flop. ``make equiv-bad`` keeps step 1's bad case, now on the
placed netlist.

Requote ready cone
==================

Before (R39 layouts, rebuilt this session, sign-off ``--only slack``)
---------------------------------------------------------------------

Every hold check passes (A0 +2.8 ps, B0 +3.0 ps), and setup misses only
from ``rq_tready``: A0 -17.3 ps at 37 ends, B0 -2.2 ps at 6 ends. A0's worst
path, into ``u_requote.show_upper[8]``::

    rq_tready (in)                               0.8453
    input7514/Y  (BUFx6f_ASAP7_75t_SL)    17.7   0.8630
    hold26059/Y  (BUFx6f_ASAP7_75t_SL)    15.9   0.8789
    hold26060/Y  (BUFx6f_ASAP7_75t_SL)    17.0   0.8959
    remap9898/Y  (AND2x6_ASAP7_75t_SL)    36.6   0.9325   fanout 24
    _50388_/Y    (XOR2x2_ASAP7_75t_SL)    43.4   0.9759
    _50389_/Y    (AND2x2_ASAP7_75t_SL)    18.8   0.9947
    slack                                       -0.0173

Cause examined
--------------

The two hold buffers stand on the stem that every path from the port
shares, between the input buffer and the first gate. They were put there for
the short paths into the valid bits and the read pointer, whose hold at FF
binds (A0: the capture register 39.0 ps after the reference register's
early arrival at FF, hold 6.5 ps, uncertainty 8 ps). The long paths into the
36 show registers need no hold delay of their own, yet pay the stem's 32.9
ps at SS, which is more than A0's miss.

Attempt (the fourth on this target, after R31, R34 and R37 to R39)
------------------------------------------------------------------

Keep the port's nets out of the repair's reach so that hold delay lands
where each path needs it. Three forms were routed, each on both tops from
the tree stage on, and read with sign-off's slack check or the flow's own
final report:

=====================================================  ====================  ====================
Form                                                   A0 setup / hold       B0 setup / hold
=====================================================  ====================  ====================
none (R39 layouts, sign-off)                           -17.3 / +2.8          -2.2 / +3.0
stem kept (port net and input buffer output), sign-off -18.0 / +0.4          -3.9 / +3.1
every cone net with a load other than a register,      -9.7 / -12.8          -4.2 / +1.6
flow's final report
cone nets that lead to more than two registers,        -17.6 / +1.6          -9.2 / +1.2
sign-off
=====================================================  ====================  ====================

With the stem kept, the repair padded the next shared net instead (three
buffers, 56 ps at SS, behind the first AND gate). With every shared net
kept, hold at the valid bits could no longer be mended (-12.8 ps at FF,
``u_requote.shown_valid[1]``: the only free net there also carries the
queue's write paths, whose setup leaves no room). With the nets into more
than two registers kept, the delay landed on the register inputs as meant,
but each short path then needed its own 70 ps of padding at SS (three
buffers into ``u_requote.entry_valid[1]``, whose RVT flop has a 29.4 ps
setup time), and the long paths into the show registers still took a hold
buffer each (A0 -16.9 ps at ``show_lower[3]``). In B0 the requote ends
came within 3 ps and the AXI4-Lite write ready missed instead (-9.2 ps).

Result
------

No form closes the window, which at A0's clock offsets leaves the paths
from the port 126 to 136 ps at SS, by the register's setup time, against
at least 53.5 ps at FF; every form
moved the miss between the two ends of the window rather than widening it.
The change was taken back, and the layouts are those of R39. The miss stays
in signoff/pending with this attempt named.

M5 spacing at a slice edge
==========================

Before
------

A0's whole run R40a failed the deck at two markers that signoff/pending
does not list::

    fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at
    (96.64, 183.08) in hda_top, (96.64, 183.10) in hda_top

Cause
-----

The markers lie at slice 2's edge (the slice is mirrored, its pin edge
faces the band at y = 183.06). The top's net ``_16568_`` (to the slice pin
``pos_gamma[16]``) drops from M6 to M5 at y = 183.056 and its M5 end reaches
183.084, 24 nm inside the slice's outline. The slice's own M5 wire on the
same track ends at 183.104 once drawn: the abstract's pin strip held that
wire as the raw abstract writes it, to 134.869 um in the slice's frame,
without its end extension and the M5 box of the via at its end, which the
GDS draws to 134.956 um. The top's router kept its spacing to the shorter
shape.

Fix
---

The views stage now writes into the strip the slice's M5 shapes as the
layout draws them, wire segments and via boxes alike, from the routed
database (``flow/slice/views.tcl``): 13 shapes in place of 2 wires. The
slice's GDS is unchanged; both tops are rerouted on the new abstract.

After
-----

On the rerouted tops sign-off's slack check reads A0 -6.0 ps at 12 ends and
B0 -13.7 ps at 16 ends, all from ``rq_tready`` (hold +2.6 ps and +5.2 ps).
In the first release run R40c neither top shows an M5.S.2 marker; the deck
reports only the M4.W.3 markers of signoff/pending (A0 934, B0 886).

First release run R40c
======================

``make signoff`` from a clean checkout of commit 854f933 (the layouts came
out byte for byte as in the working build). Verdict lines::

    SIGNOFF PASS hda_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    SIGNOFF OPEN hda_top_a0 (not signed off): 27 passed; open: drc, slack;
      not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL hda_top_b0 (not signed off): 26 passed; failed:
      electrical; open: drc, slack; not applicable: frozen, antenna,
      rebuilt, faults, record

B0's electrical check failed at one pin::

    fail slew/func/SS: 1 pins over; worst rebuffer6105/A 0.3201 ns
    (at most 0.32)

Input port buffers beside their pins
====================================

Cause
-----

``rebuffer6105`` is the buffer of the ``scan_in[3]`` port, the port net's
only load. The placer pulled it beside slice 0's scan input, about 250 um of
wire from the pin on the south edge, and the flow keeps every port net as it
stands (so that hold repair does not hang buffers on it beside the port
buffer), so no repair shortened that wire. The router's timer read 303 ps at
that pin on the final parasitics; sign-off read 320.1 ps.

Fix
---

Before global routing, each input port buffer whose input slew by the
placement estimate exceeds 240 ps (three quarters of the limit) moves to
its pin, and the repair that follows drives the far side from it
(``flow/top/global_route.tcl``): 21 buffers in A0 and 39 in B0, among them
``scan_in[2,3,6,7]`` in both.

After (R41a, ``--only slack,electrical``)
-----------------------------------------

=====================  ==================================  ==================================
Check                  A0                                  B0
=====================  ==================================  ==================================
Electrical             pass                                pass
Setup, func SS         -0.3 ps, 2 ends (``rq_tready``)     pass
Hold, every mode       pass                                pass
=====================  ==================================  ==================================

The ``rq_tready`` window itself is unchanged; its paths now come out within
it in B0 and 0.3 ps short of it in A0. B0's slack row and both electrical
rows left signoff/pending. Flat timing across the hierarchy now passes in
both revisions and both modes at SS and FF (``make flat-timing``: worst
flat setup A0 +0.9 ps and B0 +0.8 ps at SS, worst flat hold A0 +3.7 ps and
B0 +4.7 ps at FF, worst crossing setup A0 +6.2 ps and B0 +4.8 ps at SS,
worst crossing hold +21.9 ps and +22.0 ps at FF), so its pending row is
removed.

Release run R41
===============

``make signoff`` from a clean checkout of commit 23a1425, started at
22:08 and with every layout byte for byte equal to the working build's.
Each whole run recorded its figures in runs/signoff.csv (``--record``), so
the record check reads N/A. Verdict lines::

    SIGNOFF PASS hda_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    SIGNOFF OPEN hda_top_a0 (not signed off): 27 passed; open: drc, slack;
      not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL hda_top_b0 (not signed off): 27 passed; failed: clocks;
      open: drc; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ================  =========================  =========================
Figure                 Slice             A0                         B0
=====================  ================  =========================  =========================
Setup, SS              +14.4 ps          -0.3 ps (2 ends)           +0.6 ps
Hold, every mode       +8.2 ps           +4.8 ps                    +7.8 ps
Port skew, clk         20.5 ps           19.3 ps                    23.3 ps
Static drop VDD, VSS   0.79%, 0.87%      1.85%, 1.88%               1.83%, 1.86%
Sign-off power         115.7 mW          539.5 mW                   539.6 mW
Deck DRC               pass              934 M4.W.3 (pending)       886 M4.W.3 (pending)
=====================  ================  =========================  =========================

B0's clocks check failed at one register, which the partial runs of R41a
had not looked at::

    fail port_skew/func/SS/axil_clk: 0.073436 ns (at most 0.064),
    u_axil.read_word[5]$_DFF_P_/CLK at 0.4527, mean 0.3793
    fail slew/func/TT: 86.861 ps (at most 60), u_axil.read_word[5]$_DFF_P_/CLK

It is new in R41, whose one layout change moved port buffers at global
routing, after the clock tree; it was not examined further in this run and
stands in signoff/pending with no fix tried. The project's own steps of
``make signoff``: bump sources, scan shift, four-state, SLVT share, power
budget (slice 46.8 mW, A0 top 33.7 mW and block 221.1 mW, B0 top 33.9 mW
and block 221.3 mW), flat timing and the revision comparison pass; the
clock tree check fails on the slice's budgets and the equivalence step on
the tops' second step, both listed in signoff/pending. ``make handoff`` and
``make handoff-check`` were run afterwards in the same checkout and pass.
