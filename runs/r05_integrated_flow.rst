===============================================
R05 Integrated RTL through placement, all levels
===============================================

The re-pipelined slice and the corrected top were run together through the
bench, synthesis and placement at every level, from commit ec1b452 (its
later commits add only the four-state bench target and documents).

Bench
=====

All twelve runs passed in the sign-off bench check and in the four-state
simulator, so tb/pending is empty. The figures are listed below.

=====================================  ==========  ======
Figure                                 Measured    Goal
=====================================  ==========  ======
fills_per_kcycle                       2000        2000
requote_latency_cycles (largest)       12          14
same_underlying_fills_per_kcycle       1000        1000
=====================================  ==========  ======

Synthesis and placement
=======================

Placed timing is at SS with 5% OCV, 19 ps setup uncertainty, scan flops in
the slice and ideal clocks. The table compares R02 and R03 with this run.

==========  ======================  =====================  =====================
Level       Cells (synthesis)       WNS before (ps)        WNS now / TNS (ps)
==========  ======================  =====================  =====================
Slice       38,345 (7,936 flops)    -13.7 (R02)            +10.0 / 0
A0 top      34,670 (16,055 flops)   -25.5 (R03)            +10.1 / 0
B0 top      34,670                  +1.9 (R03)             -9.5 / -15.1
==========  ======================  =====================  =====================

Cause and fix
=============

In the slice, the gain products are now kept in carry-save form between
stages, the quantity products use a radix-16 recode of precomputed multiples,
the decay shift is found by comparing the stamp with the last six epochs, and
the window maximum is split over two stages. In the top, the hedge lanes
register both differences a stage early, the report select is a one-hot
round robin and the east pointer is copied per eight output bits. Sixteen
hedge credits replaced fourteen, which removed the stalls of R04.

Over three synthesis seeds the slice placed at +10.0, +12.2 and -7.3 ps. The
negative seed came from the re-run of global placement after the scan chains
are stitched, which pulled single flops about 100 um from their logic; the
same netlist placed without stitching read +11.7 ps. B0's small miss is in
top logic that A0 places differently and is within the stage goal of -32 ps.

Not checked
===========

Slice timing views do not exist yet, so paths between the top and the
slices are not timed at the top. Scan is not stitched at the top. Hold, the
clock trees, routing, IR drop and power were not run.
