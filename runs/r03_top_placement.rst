================================
R03 Top placement and the strip
================================

The A0 and B0 tops were floorplanned from the measured slice abstract
(160.272 x 134.190 um) and the synthesized top (33,297 cells with the slices
as black boxes), and placed at SS with 5% OCV and the uncertainties. Paths
into and out of the slices are not timed yet, since the slice has no timing
view.

Results
=======

The outlines and placed timing are given in the table below.

==============================  ============  ============
Figure                          A0            B0
==============================  ============  ============
Die (um)                        337.392 x     337.392 x
                                321.300       302.130
Die area (mm2)                  0.1084        0.1019
Band height (um)                33.75         33.75
North strip (um)                19.17         none
Worst slack (ps)                -25.5         +1.9
Total negative slack (ps)       -466          0
Cells after placement           37,628        35,683
==============================  ============  ============

Cause and fix
=============

The plan put the whole hedge monitor with its four last-reported banks into
the A0 north strip. With it fenced there, A0 missed by 1,424 ps, because each
bank's write enable is decided combinationally in its lane and the lanes'
inputs come from the slice outputs in the band. The strip now holds only the
report side (queues, select and report register, 2,547 um2 in a 200 um wide
fence), and the lanes and banks sit at the centre of the band in both
revisions. The fence is released after global placement so that repair
buffers are not pushed into the band, and repair runs three rounds. That
took A0 from -1,424 ps to -25.5 ps.

The remaining A0 paths are logic: a 46-bit difference chain in the hedge
lanes (-25.5 ps), the report select across the strip (-20 ps), the bank write
enable (-19.7 ps) and the fill-ready credit arithmetic.

Not checked
===========

Scan is not yet swapped or stitched at the top, and hold, the clock tree, IR
drop and routing were not run.
