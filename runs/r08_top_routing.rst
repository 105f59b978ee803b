=======================================
R15 to R19 First routed pass of the tops
=======================================

Both revisions were taken from the scan-swapped, stitched netlist through
the clock trees, global and detailed routing, extraction and GDS, with the
slice's routed views. Five runs decided the flow as it now stands. Figures
are the router's own, at SS with 5% OCV (hold at FF).

Runs
====

The table below lists each run, what changed before it and what it found.

=====  ==========================================  ==========================================================
Run    Change before the run                       Finding
=====  ==========================================  ==========================================================
R15    scan at the top, slice views, port buffers  A0 band rows 104% full at global placement
R16    band at 62%, no cell padding                core tree 141 to 723 ps, ICGx1 238 ps, AXI tree 250 ps early;
                                                   hold -873 ps, setup -904 ps (parameter word); B0 global
                                                   route: 1,713 nets cross the band against 1,253 tracks
R17    clock gates sized, AXI delay chain, M6       placed with the slice lead modelled: parameter word
       open over the slices, slice lead modelled    -707 ps; B0 global route 149% at the slice pin edge
R18    parameter word registered beside each slice  A0 placed -305 ps in the fenced report select (strip);
       (RTL), upper layers at 0.10 adjustment      B0 placed -82 ps, routed globally with 8% over 115%
R19    no strip fence, slice pins open in the       routed with no router violation: A0 -104.9 ps setup,
       abstract, east slices on the tracks, top     -56.5 ps hold; B0 -133.0 ps, -40.8 ps (before it,
       straps 1 um short of the pin edges           481 and then 18 slice pins had no access)
=====  ==========================================  ==========================================================

Causes and fixes
================

The first placement of R15 found the band's free rows 104% taken in A0. The
band had been sized for 70% without the one-site padding that placement then
added to every cell, and the scan flip-flops came on top. The band is now
sized for 62% without padding, which made the A0 die 1.5% wider and taller
(342.360 x 326.160 um at the freeze, from 337.392 x 321.300 um).

The clock tree of R16 balanced the slice pins against the slices' own trees
(340 ps, from the views' maximum clock tree path), so the top's registers sit
about 680 ps down the core tree. The AXI4-Lite tree had no such reason and
ended 250 to 420 ps earlier, which left hold misses of up to 873 ps on scan
and crossing paths. A chain of buffers behind the AXI4-Lite root multiplexer
now brings its registers to the core registers' mean in both modes. Every
clock gate was ICGx1, barred from sizing, and took 238 ps into a large
branch; gates may now be sized (the high-drive DC variants stay barred).

With the slice pins clocked 340 ps ahead of the top's registers, the paths
into the slices have only about 300 ps. The parameter word crossed the band
from the west lookup through its source multiplexer and missed by 707 ps
(R17, with the lead set on the slice pins at placement). In the RTL the top
now registers the selected word beside each slice, and the slice registers
it into the stage-4 copies, which were its first users, so the latency stays
12 cycles (commit 683b6c5). The slice keeps 440 ps of the word's budget.

B0's global route of R16 needed 1,713 nets across the band's east-west cut,
where the band alone has 1,253 tracks, because the slice abstract closed M1
to M6. The abstract now leaves the slices' free M6 tracks open (R14 of the
slice), and B0's overflow fell to a few gcells at the slice pin edges, which
the lower adjustment of the upper layers (0.10) reduced further.

In A0 the report select of the hedge monitor was fenced into the north
strip, 135 um of wire across the north slices from the lanes, and missed by
305 ps in R18. The strip now keeps its rows with no fence, so A0 places the
top logic as B0 does.

The first detailed routes stopped because slice pins had no access point.
The abstract closed M5 over the whole slice, pins included (481 pins), and
then the east column stood half an M5 pitch off the top's tracks, because
only the channel, not the column pitch, was snapped to the macro grid (18
pins). The abstract's M5 cover now stops 0.15 um short of the pin edge, the
column pitch is a multiple of the 0.432 um grid, and the top's straps stop
1 um short of the slices' pin edges. The A0 outline became
342.360 x 326.160 um.

Not checked here
================

Flat timing, the scan shift simulation and the equivalence of the routed top
netlists are reported in runs/r09_signoff.rst, with the sign-off runs.
