=====================================================================
R42 to R44: port buffer legalization, the ready window and release
=====================================================================

Runs: R42, both tops rebuilt from global routing with the port buffer
legalization confined (commit 8d26bc7), read with sign-off
``--only slack,electrical,clocks``; R42s, trials on the slice's clock tree
stage alone (working copy, not adopted); R43, both tops with the ready
cone padded in SLVT buffers (working copy, taken back); R44, the release
run, ``make signoff`` from a clean checkout of commit 8d26bc7. The slice
layout is the one of R38 to R41 throughout. Figures are at SS unless
stated.

B0 AXI4-Lite register off its clock leaf
========================================

Before (R41)
------------

B0's whole run failed three clock items at one register::

    fail port_skew/func/SS/axil_clk: 0.073436 ns (at most 0.064),
      u_axil.read_word[5]$_DFF_P_/CLK at 0.4527, mean 0.3793
    fail slew/func/TT: 86.861 ps (at most 60), u_axil.read_word[5]$_DFF_P_/CLK
    fail slew/shift/TT: 86.861 ps (at most 60), u_axil.read_word[5]$_DFF_P_/CLK

Cause
-----

The register's place and its clock net were read from each stage's
database:

==========  ==========================  ============================  ===========
Stage       register at (um)            its clock gate at (um)        clock sinks
==========  ==========================  ============================  ===========
5_cts       (176.47, 0.54)              (176.58, 0.27)                1
6_groute    (172.10, 137.43)            (176.69, 0.27)                1
final       (172.10, 137.43)            (176.69, 0.27)                1
==========  ==========================  ============================  ===========

The tree stage had given the register a gate copy of its own beside it, at
the south edge. At global routing, 39 input port buffers of B0 (21 of A0)
are moved beside their pins (R41, ``flow/top/global_route.tcl``), and the
legalization that followed ran with every cell free. It made room at the
crowded south edge by moving this register 137 um north, and the gate
copy's net then ran the full height of the band with one sink on it.

Fix
---

Every placed cell except the moved buffers is locked for that
legalization and set free again after it, so the buffers find sites near
their pins and nothing that the tree has placed moves.

After (R42, sign-off ``--only slack,electrical,clocks``)
--------------------------------------------------------

The register stays at (176.47, 0.54) beside its gate. Clocks pass at both
tops (13 of 13 items in A0, and in B0 every item but the three pending
rows, which sign-off then asks to remove). Electrical passes at both. The
rows are removed from signoff/pending.

Setup from ``rq_tready`` moved with the change, as it has with every
change upstream since R37: A0 -3.5 ps at 17 ends (R41: -0.3 ps at 2), B0
-12.6 ps at 11 ends (R41: +0.6 ps). Hold passes (A0 +5.2 ps, B0 +3.3 ps).
B0 gets a pending row for this miss beside A0's.

The ready window on R42 and R43
===============================

B0's worst path in R42, into ``u_requote.entry_valid[0]``, from sign-off's
setup report (late launch at the reference register, early capture)::

    reference register u_hedge...g_entry[5].data[41]/CLK     0.4153
    input external delay                           0.4160    0.8313
    rq_tready (in)                                           0.8344
    input7528/Y   (BUFx6f_ASAP7_75t_SL)            0.0206    0.8549
    hold31726/Y   (BUFx4_ASAP7_75t_R)              0.0414    0.8964
    _50559_/Y     (INVx1_ASAP7_75t_SL)             0.0128    0.9091
    _50560_/Y     (OA331x2_ASAP7_75t_SL)           0.0321    0.9412
    hold42746/Y   (BUFx2_ASAP7_75t_R)              0.0281    0.9694
    capture clk_aligned_buffer_1/Y (BUFx12_ASAP7_75t_R)      0.9959
    slack                                                   -0.0126

At FF the same cells give 9.5, 17.1, 4.9, 17.5 and 11.5 ps: the RVT hold
buffers are 2.42 times slower at SS than at FF, the SLVT buffer 2.17 times
and the SLVT OA331 1.82 times. Hold at FF for these ends has +3.3 to
+4.4 ps left, so any delay taken off costs hold first.

The clocks are the other half. In A0 (R43) the ready-path registers,
behind their own BUFx12 leaf, are clocked about 24 ps before the reference
register (a register behind an ICGx4 copy) at SS, and about 7 ps after it
at FF, once the 5% derates are taken off; the tree stage had set them
within 1.4 ps of the mean at both corners by estimate.

Attempt: padding of the cone in SLVT (R43, the fifth on this target)
----------------------------------------------------------------------

A path that has to meet setup at SS and hold at FF pays at SS its
padding's FF delay times the cell's slow-to-fast ratio, so SLVT padding
costs about a tenth less setup than RVT padding for the same hold. At
global routing, after the hold repair, the padding in the cone of
``rq_tready`` (20 buffers in A0, 6 in B0) was taken out and built again of
SLVT buffers alone with every other net held (31 and 9 buffers), and the
routed repair was given SLVT buffers alone.

=============================  =====================  =====================
Sign-off, setup at SS           A0                     B0
=============================  =====================  =====================
R42 (RVT padding)               -3.5 ps, 17 ends       -12.6 ps, 11 ends
R43 (SLVT padding)              -9.9 ps, 31 ends       -1.4 ps, 5 ends
=============================  =====================  =====================

Hold stayed met (A0 +4.2 ps at FF). The new padding needed more buffers
for the same FF delay, and A0's worst path now ran through three gates
that repair had rebuilt behind an input buffer with 27 loads (36.9 ps). The
sum of the misses grew (0.145 ns in A0 against 0.021 ns), so the change was
taken back; the layouts are those of R42. The window is set by the clock
offsets above, which no padding can widen.

Slice clock budgets: a third attempt (R42s)
===========================================

The slice misses its plan's budgets at SS (mean 206.1 ps against about
200 ps, spread 36.8 ps against about 30 ps, R41 by the project's clock
check). Arrivals of the slice's registers were grouped by the leaf that
drives them (the clock check's sessions, the R41 layout):

=========================  ======  ======================
Registers on one copy      copies  mean arrival
=========================  ======  ======================
1                           56     193.3 ps
2                           68     193.8 ps
8                           52     200.0 ps
16                          208    207.6 ps
17                          125    207.9 ps
=========================  ======  ======================

The copies' own delay follows their load (about 15 ps from one register to
17), and the leaf buffers above them spread 184 to 203 ps at the copies'
clock pins by the placement estimate, about as much again. Copies with one
or two registers are left over where the 20 um span splits a gate's
registers.

Two forms were tried on the tree stage alone, each timed on the placement
estimate with the slice's flow sessions:

- Each leaf driver takes, from ICGx1 to ICGx8DC (free registers' and SRAM
  buffers from their own sizes), the cell whose sinks' mean arrival is
  nearest the mean of all sinks, three passes: the mean went from 227.1 to
  230.6 ps and the latest leaf from 244.5 to 250.1 ps. A light copy is
  fastest as ICGx1 (201.3 ps against 205.8 ps as ICGx4 for one register),
  so no LVT gate slows an early leaf by more than about 2 ps, and the stronger gates chosen for
  the late leaves load the leaf buffers above them.
- Copies with 12 or more registers as ICGx6p67DC (11 ps faster alone at
  17 registers): mean 228.3 ps, latest leaf 255.4 ps, for the same reason.

Neither was adopted; the clock_tree row keeps its figures with this third
attempt named.

Equivalence of the tops' last netlists
======================================

The step that compares a top's last netlist with its placed one was run
once more on the R41 netlists with free registers and the first-frame mode
in place of paired registers. It ended with no answer after 33 s (no
relation found between the registers). The row equiv_top stays.

Release run R44
===============

``make signoff`` from a clean checkout of commit 8d26bc7, with an empty
build folder, took 61 minutes (00:54 to 01:56 UTC). Every layout and
every sign-off figure came out as in R42, the flow being repeatable at
fixed thread counts. The verdict lines, per level::

    SIGNOFF PASS hda_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    SIGNOFF OPEN hda_top_a0 (not signed off): 27 passed; open: drc, slack;
      not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN hda_top_b0 (not signed off): 27 passed; open: drc, slack;
      not applicable: frozen, antenna, rebuilt, faults, record

The open items are those of signoff/pending: setup from ``rq_tready`` (A0
-3.5 ps at 17 ends, B0 -12.6 ps at 11 ends) and the deck's M4.W.3 markers
inside the slices' register files (A0 934, B0 886, as in R40 and R41; the
'tool:' rows were read again on sign-off 1.6d here). The project's own
steps of the same run::

    PASS  scan_shift, four_state, slvt_share, power_budget, revisions
    FAIL  flat_timing   A0 -1.7 ps, B0 -10.2 ps at SS, rq_tready only
    FAIL  clock_tree    slice mean 206.1 ps and spread 36.8 ps at SS
    FAIL  equivalence   top step 2 undecided, 1527 registers without partner

All three failures are listed in signoff/pending (flat_timing is a new row
for the ``rq_tready`` miss seen flat). ``make handoff`` and
``make handoff-check`` pass from the same checkout. The figures of
runs/signoff.csv and of the README's targets table come from this run.
