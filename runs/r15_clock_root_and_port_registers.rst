==================================================
R34 Clock root select, port registers and windows
==================================================

R31 left both tops with the requote port out of its window. A0 missed hold
by 48.3 ps and B0 setup by 55.8 ps on the paths from ``rq_tready``, whose
registers were clocked over about 60 ps around the port reference. These
runs rebuilt the clock root select, moved the port registers onto leaves at
the mean arrival, measured what window the port leaves, and brought in the
grid of R33 (runs/r14_top_grid.rst). The slice layout is unchanged.

Runs
====

The table below lists each run, what changed before it and what it found.
R34a to R34c were read by sign-off's slack and clocks checks alone. R34d and
R35c are the whole runs.

=====  ==============================================  ==============================================================
Run    Change before the run                           Finding
=====  ==============================================  ==============================================================
R34a   root select built from an inverter and an       A0: ``rq_tready`` hold -4.1 ps (was -48.3 ps); setup -118.7 ps
       AO22 cell (commit 31d0502)                      on the AXI4-Lite inputs, since the tree builder made ten
                                                       copies of the AXI4-Lite select and the delay chain served
                                                       one of them
R34b   selects held while the tree is built; ready-    A0 setup -65.0 ps (88 ends, all but one at ``rq_tready``),
       path registers on two leaves at the mean        hold -1.5 ps; B0 setup -27.8 ps (64 ends), hold -4.9 ps
R34c   clusters of 32 sinks, no BUFx8 in the tree      mean arrival 634 to 594 ps at SS by estimate; A0 setup
                                                       -75.0 ps (152 ends), B0 -53.9 ps (447 ends); dropped
R34d   R34b with the routed stage's check of the       whole runs on the layouts of commit 6a8f31c, below
       leaves (no leaf moved)
R35a   grid of R33c; hedge report registers on         A0 run stopped after its slack, ir, lvs and clocks checks:
       leaves at the mean within their clock gate      drop 2 of 2 pass, setup -65.7 ps, hold met, clock slew
                                                       155.6 ps and port skew 45.9 ps at FF at regrouped report
                                                       registers
R35b   routed check of the leaves taken out            A0 run stopped after the same checks: setup -60.4 ps, clock
                                                       slew 116.5 ps and port skew 34.1 ps at FF, at report
                                                       registers in groups up to 145 um across
R35c   groups split to at most 25 um across            whole run of A0, partial run of B0, below
=====  ==============================================  ==============================================================

Clock root select
=================

Synthesis built ``scan_mode ? scan_clk : clk`` as an OA222 with ``clk`` on
two pins, the consensus term included. The tree builder put a buffer in
front of each pin, and every check against a reference register took its
early arrival through one pin and its late arrival through the other. In
R31 this made the reference's early-to-late spread 89 ps at SS, where the
derates alone give 63 ps. The select is now an inverter and an AO22 kit
cell instantiated in ``hda_clock_mux.v`` (listed under the RTL freeze in
doc/plan.rst), with ``clk`` on one pin.

The tree builder then made ten copies of the AXI4-Lite select to split its
sinks, and the delay chain that brings ``axil_clk`` to the core clock's
mean was added behind one copy alone (R34a). Both selects are now held with
``set_dont_touch`` while the tree is built.

Port registers
==============

The tree stage moves the registers behind ``rq_tready`` (41) to two leaf
buffers of their own, each driven from the tree net that brings its group
closest to the mean arrival at both corners (``align_registers`` in
``flow/common/clock.tcl``). A register is only ever moved within the branch
of its own root select or clock gate. In R34d a check after detailed
routing measured both groups within 2.0 ps of the mean at SS and 4.4 ps at
FF on extracted wires.

With the grid of R33 the hedge monitor's lanes follow the banks along the
band, and A0's hedge report registers came out up to 47 ps after the mean,
past sign-off's 32 ps port window (R33c). In R35 these registers (the drivers
of ``hr_tdata`` and ``hr_tvalid``) are set at the mean in the same way, nine
groups behind the report clock gate. After routing they lay within 16.5 ps
of the mean by the flow's extraction.

The routed check also moved any group over 4 ps off to another tree net. In
R35a it moved four groups in A0, two of them behind another aligned leaf,
and then moved them again in a second round that it did not measure. Sign-off
found a clock slew of 155.6 ps at TT at six report registers and port skew
of 45.9 ps at FF. The check was taken out, and the groups now stay where the
tree stage set them. The groups were split by count alone, and in R35b a
group of report registers in the band and in the north strip spanned 145 um,
so its leaf read a clock slew of 116.5 ps. Groups are now split until each
is at most 25 um across, which gave 31 leaves for the report registers of
A0, set 2 to 22 ps from the mean by estimate.

The requote window
==================

With the ready-path registers at the mean, sign-off's A0 run of R34d gives
the window that the port leaves. The reference register is clocked at
584.7 ps early and 666.7 ps late at SS, and an aligned capture register at
577.2 and 662.7 ps. The early-to-late spread of a clock path is about 13% of
its latency, more than the 10% of the derates, since late slews add delay
down the tree.

=================================================  ===========
A0, SS, ``rq_tready`` into an aligned register     Time
=================================================  ===========
Period less input delay, uncertainty, setup time   186.0 ps
Late reference less early capture clock            89.5 ps
Longest path that meets setup                      96.4 ps
Hold time and uncertainty                          16.3 ps
Late capture less early reference clock            78.0 ps
Shortest path that meets hold                      94.3 ps
=================================================  ===========

The window is 2 ps wide at SS, and a register whose shortest and longest
paths from ``rq_tready`` differ by more than that cannot meet both checks.
The hold check at FF binds as well. Both repairs keep hold, so setup misses.
The window widens by about a quarter of any cut in the mean arrival: for
40 ps the mean must come down from 626 ps to about 480 ps at SS. The slices'
own trees give 211 to 295 ps behind their pins, the top's tree reaches the
pins at about 340 ps, and 130 ps of that lies between the ``clk`` pin and
the root buffer, where the pin's weak driver runs through the channel
between the south slices, which has no rows. Clusters of 32 sinks cut the
mean by 40 ps but lost setup inside the top (R34c), and were dropped.

Whole runs
==========

The table below gives the main figures of the whole runs.

====================  ==============  ==============  ==============  ==============
Figure                A0 R34d         B0 R34d         A0 R35c         B0 R35c
====================  ==============  ==============  ==============  ==============
Verdict               FAIL            OPEN            FAIL            partial
Setup at SS           -65.0 ps        -27.8 ps        -36.1 ps        -53.5 ps
Ends missing setup    88              64              104             727
Worst hold            -1.5 ps         -4.9 ps         -0.3 ps         -4.0 ps
Port skew             pass            pass            47.8 ps         39.9 ps
Drop VDD / VSS        4.17% / 4.78%   3.41% / 4.87%   1.83% / 1.85%   1.81% / 1.84%
Deck DRC              934 + 1 V5      936 M4.W.3      986 M4.W.3      not run
LVS                   pass            pass            pass            pass
Power (sign-off)      534.8 mW        534.0 mW        534.6 mW        not run
====================  ==============  ==============  ==============  ==============

A0's run of R34d failed its deck on one V5 spacing marker at the north pin
edge of slice 0 (98.51, 134.96), which no pending row listed, and A0's run
of R35c on the port skew of eight hedge report registers, now listed. In
R35c the worst setup path of A0 runs from a hedge lane's valid flag into a
queue entry's clock gate enable, and ``rq_tready`` follows at -34.4 ps. The
grid of R33 also cleared the router's V6 markers in A0, while B0's routed
repair left four router markers that sign-off's routing check does not
count. The slice's whole run R34d passes (setup +14.8 ps, hold +8.6 ps), on
its unchanged layout.

::

    SIGNOFF PASS hda_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL hda_top_a0 (not signed off): 26 passed; failed: clocks; open: drc, slack; not applicable: frozen, antenna, rebuilt, faults, record
    fail port_skew/func/SS/clk: 0.047769 ns (at most 0.032), u_hedge.report_data[28]$_DFF_P_/CLK at 0.6093, mean 0.5616; 8 of 734 port registers over
    pass drop/VDD: 1.83 % (at most 2), 11.5 mV at u_slice0 (124.757, 77.381)
    pass drop/VSS: 1.8467 % (at most 2), 11.6 mV at u_hedge.g_slice[2].u_lane.u_bank.u_macro (202.624, 159.552)

Not run
=======

R35a's A0 run was stopped once its clocks check had failed, so its drc,
mutants and later checks did not run. B0 had no whole run on the R35c layouts, only its
slack, clocks, drop, LVS and routing checks, so its deck, bench, mutant and
electrical checks last ran whole in R34d. The flat timing and power budget
checks were not run again on the R34 or R35 layouts. The scan shift,
four-state, SLVT share, floorplan and equivalence checks pass on the R35c
layouts.
