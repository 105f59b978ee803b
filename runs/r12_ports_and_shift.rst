=================================================
R30 Output budgets, shift hold and the SRAM power
=================================================

R29 left both tops with AXI4-Lite output hold misses at FF and shift-mode
hold misses at ``scan_in[1]``, on top of the setup miss at ``rq_tready``.
These runs found why the routed repair did not see the output misses, added
a shift-mode hold stage, and changed how the power budget counts the SRAMs.
The RTL is unchanged from the freeze.

Runs
====

The table below lists each run, what changed before it and what it found.
R30b to R30e were made on the tops alone, with sign-off's slack and
electrical checks.

=====  ================================================  ============================================================
Run    Change before the run                             Finding
=====  ================================================  ============================================================
R30a   none (commit 47a342f rebuilt)                     A0 whole run equal to R29 (setup -83.6 ps, output hold
                                                         -31.3 ps, drop 4.19% and 4.58%, 934 M4.W.3 markers)
R30b   outputs' delays moved by the timer's common-      output hold met in both tops; A0 setup -84.3 ps, shift
       path credit before the routed repair              hold -8.3 ps (FF); B0 setup -69.2 ps, shift hold -9.5 ps
R30c   shift-mode stage with the routed repair's limit   router: A0 setup -160.5 ps on the hedge report select,
       repair                                            which gained weak buffers; dropped
R30d   shift-mode stage, hold alone, 4 ps margin         A0 setup -83.7 ps, hold -4.4 ps (``rq_tready``), shift hold
                                                         -2.9 ps on a scan path; B0 setup -67.9 ps, hold met
R30e   shift-mode stage, 12 ps margin                    A0 setup -84.0 ps, hold -3.8 ps and shift hold -1.5 ps,
                                                         both at ``rq_tready``; B0 setup -68.0 ps, hold met
=====  ================================================  ============================================================

Output budgets
==============

The AXI4-Lite outputs are timed against the register nearest the mean
arrival of ``axil_clk``, whose clock carries a source latency range of -50
to +50 ps. Sign-off's timer gives the path to an output no common-path
credit against its reference pin, so the whole 100 ps range and the derate
of the shared tree count against hold. The flow's timer gave the same paths
the credit (141 ps at ``s_axil_rvalid`` in A0), and the routed repair read
+69.4 ps where sign-off read -31.3 ps. The two timers agree on input paths,
which get no credit in either.

The ECO stage (``flow/top/eco.tcl``) now measures each output's worst setup
and hold slack with and without the credit, and moves the output's maximum
and minimum delays by the difference before the repair. In R30b the repair
then added delay to the AXI4-Lite outputs, and sign-off's output hold items
passed in every mode and corner of both tops.

=================================  ==========  ==========
A0, FF, ``s_axil_rvalid`` hold     R29         R30e
=================================  ==========  ==========
Flow's timer, with credit          +69.4 ps    n/a
Flow's timer, after the move       n/a         met
Sign-off                           -31.3 ps    met
=================================  ==========  ==========

Shift-mode hold
===============

In functional mode the scan inputs reach no register, and the functional
constraints cut their hold check, so no repair had seen the shift-mode hold
of the first flop of chain 1 (-0.8 ps in A0, -8.8 ps in B0 in R29). A new
stage (``flow/top/shift.tcl``) reads the shift constraints and repairs hold
alone. The hold checks into register data pins and at the functional
outputs are functional paths and are left out of that session.

The first version also repaired slew and load limits in shift mode. It put
two weak RVT buffers on the hedge report select net of A0 and took the
router's setup from -70.8 to -160.5 ps (R30c). The stage now repairs hold
alone (``tools/hooks/shift_repair.tcl``), with a 12 ps margin, since shift
paths have the whole 10 ns period for setup. A 4 ps margin left 2.9 ps of
shift hold on a scan path of A0 by sign-off's extraction (R30d).

Requote ready
=============

Every setup miss of both tops still starts at ``rq_tready``, which has 65%
of the period outside the block. The table below breaks down the worst path
of A0 at SS by sign-off (R30a).

==============================================  ==========
Item                                            ps
==============================================  ==========
Period less the outside budget                  224.0
Setup uncertainty                               -19.0
Flop setup time                                 -18.6
Derate on the reference and capture clocks      -64.1
Capture register clocked before the reference   -20.8
Input buffer and logic into the register        -126.7
Hold buffers on ``rq_tready``                   -58.4
Slack                                           -83.6
==============================================  ==========

The clock tree is about 650 ps deep at SS, because the top's registers are
balanced to the slices' own trees, and the timer gives a port path no
common-path credit, so the 5% derates on both clocks cost 64 ps. At FF
the capture registers are clocked 14 ps after the reference instead of
21 ps before it, and the hold check then needs the two buffers. The logic
from the port to the registers is an input buffer, a two-input AND that
forms the transfer strobe, a fan-out buffer, an XOR and the reset OR. The
miss can be closed by a shallower tree at the top, or by a ready path of one
gate level into the pointer and valid flops, and neither was made.

Power budget
============

Sign-off adds the stated power of each SRAM (``power.macro_mw``) to the
SRAM model's own Liberty power. The model's clock pins take 1.345 pJ an
edge, about 4.2 mW a pin at 1.5625 GHz, so a register file that is clocked
every cycle counts about 8.6 mW against 1.5 mW stated. The budget check
(``checks/power/power_budget.py``) now takes the SRAM rows of each run's
instance table, which hold the Liberty power alone, out of the figure, so
that each SRAM counts at its stated power as the budgets do. On the R30a
runs the table below results.

=====================  ==============  ====================  ========
Figure                 Sign-off (mW)   SRAMs at stated (mW)  Budget
=====================  ==============  ====================  ========
Slice                  114.9           46.0                  66
A0 top, own            77.0            34.1                  36
A0 block               536.7           218.1                 300
=====================  ==============  ====================  ========

The static drop is read by sign-off at the same SRAM power, and the top's
worst points sit at the four hedge monitor banks (``fakeregfile_32x46``),
each counted at 8.6 mW. The drop was not recomputed at the stated power by
any of the project's checks.
