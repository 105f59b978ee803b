====================================================================
R46 and R47: threshold swaps, the clock entry rows and the release
====================================================================

.. sectnum::

Runs R46a to R46 laid out both tops again after two RTL mends (both fill
readies from one room test, and AXI4-Lite transactions kept through a core
reset) and B0's strip rounded up to 76 rows (B0 355.320 x 317.790 um). The
slice was not changed. Sign-off figures are from ``signoff run --only
slack,electrical`` unless a line says otherwise. SRAM timing rests on
typical-only views, so every figure that touches an SRAM is an estimate.

Runs
====

The runs and their sign-off slack are listed in the table below.

======  ==========================================  ===============================  ===============================
Run     Change                                      A0 setup / hold (ps)             B0 setup / hold (ps)
======  ==========================================  ===============================  ===============================
R46a    new RTL and B0 outline, flow unchanged      -10.7 (12 ends) / +4.0           +3.0 / -0.8 func, -1.3 shift
R46b    swaps chosen on each candidate alone         -0.2 (2 ends) / +4.0             -9.3 (1 end) / +0.8
R46c    swaps judged on OpenROAD's extraction        not run                          not run
R46     swaps checked together, margins 4 and 3     -0.2 (2 ends) / +2.8             +3.0 / +1.8
R46d    registers out of the entry rows             -0.8 (2 ends) / +1.6             +3.9 / +0.7
R46e    setup margin of the swaps 10 ps             +4.7 / +1.5                      +4.2 / +1.1
======  ==========================================  ===============================  ===============================

Cause
=====

The only misses of R46a were on the ``rq_tready`` paths, as in every run
since R31: setup at SS in A0 and hold at FF in B0. The routed repair could
not mend them, although its margins (2 ps setup, 4 ps hold) cover both. It
times both corners in one session, where each port budget has one reference
register. Sign-off times one corner a session and takes the register
nearest the mean arrival at each corner, which was a different register at
SS and at FF. The router's two-corner report read B0's hold as +2.0 ps where
sign-off read -1.3 ps, and B0's setup as -0.4 ps where sign-off read
+3.0 ps.

A probe that timed the ``rq_tready`` endpoints one corner a session, on
sign-off's own parasitics, matched sign-off within 0.5 ps and showed room on
the other side of each miss:

.. code-block:: text

   A0 SS  u_requote.entry_valid[0]/D   -10.9   (hold at FF of the same end at least +7.2)
   B0 FF  u_requote.entry_valid[1]/D    -0.3   (setup at SS of the same end at least +7.4)
   B0 FF  u_requote.entry_valid[0]/D    -0.0

Fix
===

A new stage, ``10_vt`` (flow/top/vt_swap.tcl), swaps cells of the missing
paths between the R, L and SL flavours, which share footprints and pins, so
no wire moves. A faster cell gains about twice at SS what it costs at FF,
and a slower one the reverse. Each of its five sessions loads one corner.

R46b chose the swaps on each candidate's effect alone. In B0 two slower
cells on shared logic then summed to -9.3 ps of setup at ``entry_valid[1]``,
which each alone left at +3.2 ps. The stage now checks the chosen cells
together at each corner and takes back any that break the other side.

R46c extracted the stage's parasitics with OpenROAD's own extractor, on
the same rules. It read ``entry_valid[0]`` at -7.2 ps where sign-off read
-10.7 ps, so the router's extraction was kept. Between the router's
extraction and sign-off's, paths of the window differed by up to 2 ps for
setup and 1.7 ps for hold, so the stage's margins are 4 ps and 3 ps.

In R46 the stage swapped 19 cells in A0 (the ``entry_valid[0]`` register and
its last buffer to SL, and input buffers of AXI4-Lite and fill inputs that
the router read below the margin) and 4 in B0 (three slower cells on the
``rq_tready`` hold paths, one register to SL).

In R46 B0 passed every slack item. A0 kept setup -0.2 ps at
``u_requote.show_lower[4]`` and one more end, whose cells and registers were
all SL already.

Clock entry rows
================

A0's whole sign-off run on the R46 layouts failed clocks, which the partial
runs had left out:

.. code-block:: text

   fail port_skew/func/SS/axil_clk: 0.067821 ns (at most 0.064), u_axil.read_word[3]$_DFF_P_/CLK
   fail slew/func/TT: 81.105 ps (at most 60), u_axil.read_word[3]$_DFF_P_/CLK

Global placement had put ``u_axil.read_word[3]`` into the short clock entry
rows at the channel's foot, beside its address pin. The tree placed a copy
of the read address clock gate beside it and filled those rows with its own
cells, and legalization then moved the register into the band, 137 um from
its gate copy. Registers and clock gates that global placement leaves in
the channel below the band now move up to the band's lowest row before the
chains are stitched (three in each top). Clocks then passed at both tops
(R46d, 13 of 13 items).

The changed layouts moved A0's setup miss to ``u_axil.read_word[8]``
(-0.85 ps), an AXI4-Lite input whose wire runs up the channel (1.9 kOhm,
25 fF). Timed on the same netlist, that path read +9.4 ps with the router's
parasitics and -0.4 ps with sign-off's. Sign-off's network of that net has 7
resistors where the router's has 41, with the same totals. The swap stage's
setup margin was raised to 10 ps, which brought it onto the path's long-wire
buffer (R to SL), and every slack item then passed at both tops (R46e).

Release run R47
===============

R47 is ``make signoff`` from a clean checkout of commit f4382f3, with the
release build empty. Its first attempt stopped when a run of ``.ci/run``
beside it ran the machine out of memory during A0's sign-off. The sign-off
runs of both tops and the project's own checks were then run again, one at
a time, on the same build, with the commands of ``scripts/signoff_all.sh``;
the slice's whole run and every layout are those of the first attempt. The
threshold swap stage swapped 19 cells in A0 and 40 in B0. Verdict lines:

.. code-block:: text

   SIGNOFF PASS hda_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hda_top_a0 (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN hda_top_b0 (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Both tops pass slack (A0 setup +4.7 ps, hold +1.5 ps; B0 +4.2 ps and
+1.1 ps), clocks and every other check. The open item is the 'tool:' row of
deck rule M4.W.3 (A0 934, B0 890 markers). Of the project's own checks,
scan shift, four-state, SLVT share, power budget, flat timing (A0 setup
+2.0 ps, B0 +1.4 ps) and the revision comparison pass; the slice's clock
tree budgets (206.1 ps and 36.8 ps at SS) and the tops' second equivalence
step (1542 registers without a partner in A0) fail, as listed in
signoff/pending.

Not checked
===========

The stage judges hold in func mode only. Shift-mode hold is checked by
sign-off, and passed at both tops in R46 and R46e. The margin of 10 ps
rests on the one long-wire path measured; a longer wire could differ more.
