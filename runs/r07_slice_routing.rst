=========================================
R07 to R14 First routed slice and its views
=========================================

The slice was taken from the stitched netlist through the clock tree,
global and detailed routing, a repair stage on the extracted layout,
extraction, timing views and GDS. Eight runs decided the flow as it now
stands. Figures are at SS with 5% OCV and propagated clocks, hold at FF,
from the router's own extraction unless a line says sign-off.

Runs
====

The table below lists each run, what changed before it and what it gave.

=====  =====================================  ==========  ==========  =====  ======================================
Run    Change before the run                  Setup (ps)  Hold (ps)   DRC    Finding
=====  =====================================  ==========  ==========  =====  ======================================
R07    first route                            -55.3 (gr)  n/a         1264   SRAM pin edges, pins on M5 straps
R08    M5 keep-out, pin margin, 280 ps inputs  -1.9        -16.2       0      extraction reads hold 26 ps worse
R09    repair on the extracted layout         +4.5        +9.5        0      SRAM clock pins at 279 ps slew
R10    a clock buffer for each SRAM           +2.7        +9.7        0      SRAM clock pins under 50 ps
R11    port buffers, 30 fF output loads       +4.3        +8.9        0
R12    slew and load margins in repair        +8.0        +8.7        0      sign-off: 9 pins at 375 ps slew
R13    scan_en repaired without case          +4.4        +9.7        0      sign-off slack and electrical pass
R14    abstract with M6 left open             +4.4        +9.7        0      31% of M6 covered in the abstract
=====  =====================================  ==========  ==========  =====  ======================================

The final slice (R13 layout, R14 views) is 161.136 x 135.000 um, starts
placement at 61.9% utilization and ends at 66% (14,282 um2 of cells and
macros), with 7,936 scan flops in two chains of 3,968.

Causes and fixes
================

R07 left 1264 router violations. All but 26 lay on the pin edges of the
intensity register files: each supply stripe of these macros ends 24 nm
inside the macro, level with a signal pin, so a via dropped onto the pin
from M5 breaks end-of-line spacing to the stripe. The router entered from
above wherever logic lay beyond the macro. An M5 keep-out along every SRAM
pin edge makes it enter on M4 from outside, and the count fell to 32. The
rest were shorts between north-edge pins on M5 and the M5 straps of the
grid, which reached the die edge. The die now stands two rows above the
core at the pin edge, where the straps end.

The worst setup path in R07 ran from ``gwr_valid`` to the enable of the
Greeks write clock gate (-54 ps). The gate's enable comes straight from the
pin, and the gate's clock leads its registers by the depth of its own
branch, so the 200 ps that the slice kept for its inputs was too little.
The input budget became 280 ps for the slice and 360 ps for the top; the
outputs keep 200 ps and 440 ps.

In R08 hold read +10 ps at global routing and -16.2 ps after extraction, on
scan shift paths and two epoch inputs. A repair stage on the extracted
layout (the router's own, in ``tools/hooks``) closes both. In R09 the SRAM
clock pins hung on existing leaf nets reached 279 ps of slew and slowed the
flops that shared them; each SRAM now has a buffer of its own, driven from
the net that feeds the nearest leaf buffer.

A sign-off run of R12 failed electrical on nine pins at 375 ps on the
``scan_en`` tree (limit 320 ps). Case analysis holds ``scan_en`` constant in
both modes, so the router's timer gave those nets no slew and repair passed
them by. Global routing now repairs slew and load with the case analysis on
the scan controls lifted.

R14 rewrote only the abstract. The first abstract closed M1 to M6 over the
whole slice, and the top's global routing (run R16) then found
1,713 nets that must cross the band east to west against 1,253 tracks.
The abstract now closes M1 to M5 and keeps the slice's own M6 shapes, which
cover 31% of the slice, so the top can cross over the slices on M6.

Sign-off
========

A whole ``signoff run`` of the R13 layout (build/signoff/hda_slice) is
reported in runs/r09_signoff.rst. Lines from its partial run on the same
layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  grid         7 of 7 items passed

Not checked here
================

The SRAM timing rests on typical-only views, so every slack that touches
them is an estimate. The slice was not timed flat inside the top in these
runs.
