===============================================
R20 Whole sign-off runs and the project's checks
===============================================

Each level was given a whole ``signoff run`` on its routed layout, the slice
(R20, commit 7255b0a layout with the RTL of 683b6c5) and both tops (R19,
commit 5072453), with ``--record`` so that runs/signoff.csv holds their
figures. The project's own checks ran on the same layouts.

Slice
=====

The slice passed 25 checks and failed two. Lines from its report:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  clocks       9 of 10 items passed
           fail port_skew/func/SS/clk: 0.033086 ns (at most 0.032)
   FAIL  ir           0 of 2 items passed
           fail drop/VSS: 5.6044 % (at most 1), 35.3 mV at u_gamma_accum.u_ram.u_macro

The main figures are listed in the table below.

==========================  =============  =====================================
Figure                      Slice (R20)    Note
==========================  =============  =====================================
Setup slack, func SS        +11.0 ps       shift mode +7.6 ns
Hold slack, func FF         +9.6 ps        SS +25.0 ps
Clock latency, skew         260 ps, 41 ps  slew at registers 25.4 ps (TT)
Router and deck DRC         0, 0
Lines, branches covered     100%, 100%
Mutants caught              86.7%          control 90%
Power, SS workload          115.4 mW       SRAM models 99.9 mW of it
Static drop                 5.60%          limit 1%
==========================  =============  =====================================

The drop is at the two accumulator register files, which sit one above the
other between the lanes. The SRAM grid only joins the M5 straps of the core
grid that cross a macro to its M4 supply pins, and M6 stops at the macro, so
each accumulator is fed through the ends of about one pair of M5 straps. Three
changes were tried on a copy of the slice. M6 straps over the macros alone
raised the drop to 160%, because the core M5 straps no longer crossed the
macros. M5 and M6 straps of the SRAM grid, with and without a 1 um halo,
left the rows beside the macros cut off from the grid (2000 supply pins).
The grid of the first routed slice stands, with the miss listed. A fix will
need the core's M5 straps kept over the macros with extra M6 straps tied to
them.

The power figure counts the fake SRAMs at their Liberty power, 8.6 mW for a
128x64 register file, where the specification states 3 mW. Without the
SRAMs the slice takes 15.5 mW, so with the stated 31 mW of SRAM power it
would be 46.5 mW against its 66 mW share. The own power check holds the
figures as the sign-off command reports them, and fails.

The port skew miss is a single register, ``u_control.gwr_valid_s2``,
clocked 33 ps after the mean of the 601 port registers (limit 32 ps).

Tops
====

The routed tops, as the router reports them after extraction, are listed in
the table below.

=====  ==========  ===========  ==========  ===========  =====
Top    Setup WNS   Setup TNS    Hold WNS    Hold TNS     DRC
=====  ==========  ===========  ==========  ===========  =====
A0     -104.9 ps   -16,094.7    -56.5 ps    -19,042.0    0
B0     -133.0 ps   -19,278.0    -40.8 ps    -18,531.4    0
=====  ==========  ===========  ==========  ===========  =====

The whole sign-off run of A0 passed 23 checks, DRC, LVS, routing, power and
the outline goals among them, and failed six. Two of the six, structure and
crossings, asked for the unused and fixed ports and for the scan data in
functional mode to be listed, which commit 3447fe9 did; a run of those two
checks alone on the same layout then passed. Lines from its report:

.. code-block:: text

   FAIL  slack        26 of 36 items passed
           fail setup/func/SS: -0.10381 ns, rq_tready to u_requote.show_upper[3]; 371 of 34188 endpoints miss
           fail hold/func/FF: -0.055226 ns, u_hedge.g_slice[1].u_queue.g_entry[11].data[17]/QN to ...g_entry[6].data[12]/SI; 1810 of 34186 endpoints miss
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 13.844 % (at most 2), 87.2 mV at u_hedge.g_slice[0].u_lane.u_bank.u_macro
   FAIL  constrained  16 of 19 items passed
           fail endpoints/func: 8 endpoints are unconstrained: scan_out[2], scan_out[3], ...
   FAIL  levels       0 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        6 of 6 items passed

The setup miss is the risk that the specification names: ``rq_tready``
arrives at 65% of the period and feeds the four-way merge. The hold misses
are scan shift paths between entries of the hedge queues, where the band's
rows are full and the router's hold repair could not place its buffers. The
unconstrained scan outputs come from the slice views, which are written in
functional mode and so carry no arc to the slice's scan outputs. The drop
is at the hedge monitor's banks, fed as the slice's register files are.

A0's power figure is 536.3 mW: each slice counts with the 115.4 mW of its own
run, and 514.7 mW of the total is SRAM and slice macro power. Outside the
macros the top takes 21.6 mW. With the SRAM power that the specification
states (31 mW a slice, 10 mW at the top) the block would come to about
218 mW against the 300 mW budget; this is arithmetic on the reported
figures, not a measurement.

The whole run of B0 passed 24 checks, deck DRC, LVS, routing, structure,
crossings and the outline goals among them, and failed slack
(setup -118.3 ps from the parameter source select into the parameter word
registers beside slice 1, hold -41.4 ps at FF), electrical (403 ps slew at
SE pins on the scan_en tree, and no buffer between ``scan_clk`` and the
root multiplexer), drop (13.85% at the hedge banks) and constrained (the
same scan outputs as A0) and levels, since the slice's run is not PASS.

Own checks
==========

The results of the project's own checks on the routed levels are listed in
the table below.

==============================  ======  ==============================================
Check                           Result  Figures
==============================  ======  ==============================================
Scan shift, every chain         pass    10 chains at each top, 2 in the slice
Four-state after reset          pass    top and slice, 600 and 400 cycles
SLVT share and utilization      pass    slice 20.0%, A0 chip 18.1%, B0 chip 18.7%
Flat timing, func SS            fail    A0 -84.5 ps setup, B0 -133.0 ps
Flat timing, hold               fail    A0 -56.5 ps (FF), B0 -43.7 ps (SS)
Equivalence with the RTL        pass    slice, A0 and B0 final netlists
Power against the budgets       fail    slice 115.4 mW against 66 mW
==============================  ======  ==============================================

In flat timing every path between the levels meets, the worst by +34.6 ps
(``u_epoch.epoch_issue[0]`` into ``u_slice1``), so the misses lie in the
top's own logic. The scan bench shifted 257 bits through each top chain of
about 8,150 flops and 4,477 bits through each slice chain at the top.

Not checked
===========

SRAM timing rests on typical-only views. The fake SRAMs have no layout, so
DRC and LVS see their pins only.
