==================================
R01 Slice first synthesis and SLVT
==================================

The first synthesis of ``hda_slice`` at the full window (W = 16) measured the
slice against the plan's estimate of 72,000 cells and chose the sizing
parameter.

Results
=======

The two synthesis runs are compared in the table below. Both are at SS with
the clock at 640 ps and the layout estimate of the synthesis tool.

=====================  ============  ============
Figure                 First run     Second run
=====================  ============  ============
Cells                  36,521        39,589
Registers              5,898         7,402
Cell area (um2)        11,830        12,480
SLVT share of cells    41%           11.7%
Estimated miss (ps)    33            see R02
=====================  ============  ============

Cause and decision
==================

The slice comes to about 40,000 cells at the top of the accepted window
range, against 72,000 planned. The window is already at its largest size
(W = 16), so the count is recorded as measured. The design was neither padded
nor cut, and the cell ceilings of the specification are not approached.

The first run chose SLVT cells for 41% of the cells, over the specification's
28%. A higher leakage price in synthesis brought the share to 11.7%, and it
read 12.1% after placement. The second run also holds the registers that the
pipeline changes of R02 added.

Not checked
===========

The SLVT share was read from the synthesis cell report. The project's own
SLVT check at sign-off is not written yet.
