================================================
R33 Top grid, bank placement and the static drop
================================================

R31 left both tops over their 2% share of the static drop, at the hedge
monitor's banks: A0 read 4.19% on VDD and 4.58% on VSS, B0 3.28% and 4.91%.
These runs built the trial grid of R32 into the flow, traced what it left,
moved the banks between the bump columns, gave the slices denser M7 and fed
the rows that end beside the banks. The RTL and the slice layout are
unchanged. Every top was built with four threads.

Runs
====

The table below lists each run, what changed before it and what it found.
R33a was solved on the R31 placement with the new grid alone. R33b and R33c
are rebuilt tops, read by sign-off's drop check.

=====  ==============================================  ==============================================================
Run    Change before the run                           Finding
=====  ==============================================  ==============================================================
R33a   R32 grid in the flow                            A0 2.85% and 2.87%, B0 2.59% and 3.52%; banks, the slices'
                                                       pins and the rows beside the banks all near 3%
R33b   banks between bump columns, slices' own M7      A0 2.41% and 2.45%, at the banks' clock buffers on the row
       at 3.6 um                                       ends; banks 11.5 mV, slices 11.5 mV
R33c   M5 pair over the row ends beside each bank      A0 1.83% and 1.84%, B0 1.81% and 1.84%; A0 port skew 47.2 ps
=====  ==============================================  ==============================================================

Reading the drop
================

Sign-off solves the drop with each slice at its own run's power (114.9 mW,
about 180 mA a rail) when the slice's report lies under build/signoff. The
R32 side runs had no slice report there, so their slices counted zero, and
their figures leave out the current that the top's grid carries to the
slices. All figures here count the slices.

The trials of R33a and the checks before each build took a placed database,
replaced its grid with the new one, and ran sign-off's own drop script on it
with the power of the last sign-off run. On the R31 layouts this gave 26.4
and 29.0 mV in A0 and 20.7 and 31.0 mV in B0, against sign-off's 26.4,
28.8, 20.7 and 30.9 mV, and on the R33b layout it gave sign-off's figures to
0.1 mV.

Cause
=====

With the R32 grid (R33a) the drop came from three places, each near 3%:

- Banks. Each bank draws about 16 mA a rail at sign-off. Banks 1 and 2
  stood under a bump column of one rail and drew the other over 25 um of M8
  (18.0 mV on VDD at bank 2, 18.1 mV on VSS at bank 1 in A0). In B0 the VSS
  bump rows lie 25 um above and below the banks.
- Slices. The slices take their supply from the top's M7 through their M6
  pins, every 5.4 um, and the core M7 pairs stand every 10.8 um. The slices'
  pins read 14.4 mV on VDD and 17.0 mV on VSS in A0.
- Row ends. The rows beside a bank end 2.16 um from it, and the banks' clock
  buffers stand at those ends, fed from one side over M1 and M2. They read
  17.5 mV in A0 and 22.2 mV in B0.

M8 and M9 are already at their limit. M8 straps are 1.96 um of the layer's
2.0 um, and M9 holds twelve straps in every 50 um, as many as the grid
generator keeps with its 2 um spacing.

Fix
===

The banks stand midway between a VDD and a VSS bump column, at the two
midpoints on each side of the centre line (centres 127.66, 152.66, 202.66
and 227.66 um), so neither rail runs more than 12.5 um on M8. Their centre
stands 16 um above a VSS bump row and 9 um below a VDD row. The bank's own
grid has five VSS straps to four VDD straps, so VSS can come from further
away, and at this height both rails read within 0.2 mV of each other in both
revisions. B0's bump rows lie 10.125 um lower, so its banks are lower by as
much. ``floorplan.tcl`` derives both positions from the bump lattice. The
banks are now 25 um apart, which leaves 14.7 um rows between them.

The slices' grid carries its own M7 pairs every 3.6 um, three times the
core's density, and lands them on M8. The core M7 over the band is
unchanged. A core M5 pair runs over the end tap on each side of every bank,
found from the banks' placement.

Results
=======

The table below gives the drop before and after, as sign-off's drop check
read it (R33a as solved on the R31 placement).

==============  ==========  ==========  ==========  ==========
Run             A0 VDD      A0 VSS      B0 VDD      B0 VSS
==============  ==========  ==========  ==========  ==========
R31             4.19%       4.58%       3.28%       4.91%
R33a            2.85%       2.87%       2.59%       3.52%
R33b            2.41%       2.45%       n/a         n/a
R33c            1.83%       1.84%       1.81%       1.84%
==============  ==========  ==========  ==========  ==========

The drop lines of R33c are below (A0, then B0).

::

    pass drop/VDD: 1.8305 % (at most 2), 11.5 mV at u_slice0 (124.757, 77.381)
    pass drop/VSS: 1.8403 % (at most 2), 11.6 mV at u_hedge.g_slice[2].u_lane.u_bank.u_macro (202.624, 159.552)
    pass drop/VDD: 1.8132 % (at most 2), 11.4 mV at u_slice2 (124.757, 240.678)
    pass drop/VSS: 1.8437 % (at most 2), 11.6 mV at u_hedge.g_slice[2].u_lane.u_bank.u_macro (202.624, 149.424)

The drop check itself still fails on the pending rows ``hda_top_a0:ir:*``
and ``hda_top_b0:ir:*``, under which nothing fails now. They must be
removed before the next whole run.

Timing, skew and routing
========================

The table below compares the sign-off figures of R31 (whole runs) with those
of R33c (slack and clocks checks alone).

============================  ==============  ==============  ==============  ==============
Figure                        A0 R31          A0 R33c         B0 R31          B0 R33c
============================  ==============  ==============  ==============  ==============
Setup at SS                   -42.1 ps        -75.3 ps        -55.8 ps        -83.6 ps
Worst hold                    -48.3 ps (SS)   -17.0 ps (FF)   +1.9 ps         met
Port skew, clk                pass            47.2 ps (SS)    pass            pass
Router DRC markers            16 (V6)         0               16 (V6)         0
Routing check                 pass            pass            pass            pass
B0 placed utilization         n/a             n/a             68.2%           68.0%
============================  ==============  ==============  ==============  ==============

The lanes follow their banks, which now span 100 um of the band against
48 um before. A0's worst setup
path now runs from lane 0's queue into the hedge report register, and 37 of
the 734 port registers at SS, all hedge report registers (``hr_tdata``),
are clocked up to 47 ps after the mean arrival, past sign-off's 32 ps. B0's
worst path is still ``rq_tready`` into the requote registers. The setup
worsening and A0's port skew are the cost of this placement, and the tree
or the report registers' placement must take it up.

Not run
=======

No whole sign-off run was made. DRC, LVS, the bench, equivalence and the
power budget check were not run on these layouts. The floorplan check and
the bump feed point check pass on both tops, and the feed points are
unchanged.
