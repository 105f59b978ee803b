==============================================================
R26 to R29 Top repair, slice clock buffers and the top's GDS
==============================================================

R25 left both tops short of setup at SS by the router (A0 -160.1 ps, B0
-98.8 ps), and the top's static drop had been read with every M9 strap fed
along its whole length. These runs changed how the top's repairs weigh area
against slack, tried clock-tree settings for skew on purpose, changed the
routed repair, moved the slice's SRAM clock buffers onto its straps, moved
the drop reading to the bump feed points and mended the top's GDS merge.
The RTL is unchanged from the freeze.

Runs
====

The table below lists each run, what changed before it and what it found.

=====  ====================================================  ==========================================================
Run    Change before the run                                 Finding
=====  ====================================================  ==========================================================
R26a   repair priced for speed (20% of area for 1% of        from R25's placements to global routing: A0 -106.9 ps
       period), reachable endpoints closed; the tree asked   (was -184.0), B0 -73.9 ps (was -77.1); hold -55.0 and
       to wait for late inputs and to skew on purpose        -57.8 ps; the tree builder did neither, and the tree
                                                             equals R25's
R26b   as R26a, tree skew limit 80 ps, skew on purpose up    A0 -85.2 ps, B0 -58.6 ps at global routing, but hold
       to 64 ps, the tree waiting up to 128 ps for inputs    -108.1 and -105.4 ps at the AXI4-Lite inputs; dropped
R26c   as R26a, the tree waiting up to 64 ps for inputs      identical to R26a, the tree builder did not wait
R27    R26a's prices in every top stage, bump feed points    router after the routed repair: A0 -115.1 ps, B0
       in the sign-off configurations                        -69.5 ps, hold +3.1 and +2.0 ps; A0 whole sign-off run
R28a   R27's routed tops repaired with scan_mode held        A0 -24.2 ps, hold -37.3 ps; B0 -162.8 ps, hold +1.6 ps
       (6 threads)
R28b   R27's repair with more rounds, every gain kept        A0 -115.1 ps, hold +3.1 ps; B0 -70.5 ps, hold +1.9 ps
       (4 threads)
R28c   R28a and R28b together (4 threads)                    A0 -24.2 ps, hold -37.3 ps; B0 -49.1 ps, hold +1.2 ps
R29    R28c in the flow, slice SRAM clock buffers on M5      slice +2.8 / +8.9 ps; A0 -71.6 ps, hold -13.4 ps; B0
       straps, top GDS merged with its own via cells         -68.2 ps, hold +2.7 ps (router); whole sign-off runs
=====  ====================================================  ==========================================================

Repair prices
=============

The top's rows are under half full in A0 and about two thirds full in B0,
and the top's cells are about a tenth of its area, the rest being slices
and memories. The repairs had been priced for a crowded block, and stopped
with many endpoints within reach. At 20% of area for 1% of period, with the
reachable endpoints closed once the worst one is out of reach, A0's total
negative slack at global routing fell from -35,963 ps to -5,390 ps on the
same placement, and B0's from -5,628 ps to -2,693 ps.

The tree builder reported that no skew on purpose was possible and that it
would not wait for late inputs, because hold is not checked on one path into
the AXI4-Lite read address clock gate. R26b's gain came from the looser skew
limit alone, which gave a shallower tree (latest register 611 ps against
688 ps at SS) with the AXI4-Lite registers 137 ps after their ports'
reference at FF, and hold repair ran out of its buffer allowance there.

Results
=======

The table below gives R27 by stage. Setup is at SS and hold at FF, by the
router.

=====  ====================  ========  ==========  ========  =======================
Level  Stage                 WNS (ps)  TNS (ps)    Hold      Note
=====  ====================  ========  ==========  ========  =======================
A0     placement             -142.8    -27,973     n/a       ideal clocks
A0     clock tree            -89.0     n/a         -111.6
A0     global route          -17.2     -1,352      -72.0
A0     detailed route        -115.3    -21,995     -32.6     extracted
A0     routed repair         -115.1    -13,311     +3.1      extracted
B0     placement             -105.0    n/a         n/a       ideal clocks
B0     clock tree            -61.9     n/a         -72.9
B0     global route          -83.5     -3,976      -111.1
B0     detailed route        -66.4     -9,314      -69.4     extracted
B0     routed repair         -69.5     -11,385     +2.0      extracted
=====  ====================  ========  ==========  ========  =======================

A0 lost 98 ps between global and detailed routing, at the Greeks write input
``gw_data`` (input buffers and repeaters over 141 um, 219 ps) and the hedge
report select. After the routed repair the worst A0 paths are the ready
input ``rq_tready`` into the requote output registers (-115.1 ps, 41
endpoints), and every other path is within -31.5 ps. In B0 the worst are the
hedge report select (-69.5 ps), ``rq_tready`` (-67.0 ps) and the dispatch
parameter words (-66.4 ps).

Port capture skew
=================

The port-capture registers among the worst paths of both tops (``fill*``,
``gw_*``, ``rq_tready``, ``hr_tready``) are clocked 85 to 100 ps before the
register that the port budgets refer to (the one nearest the mean arrival)
at SS. In A0 the requote registers are 94 ps early at SS (566.6 ps against
660.7 ps) and 52 ps late at FF (405.9 ps against 353.6 ps). The reference
register, behind a clock gate of the dispatch queues, slows by 1.87 times
from FF to SS, and the requote registers' branch by 1.40 times. Their hold
at FF puts three hold buffers on the shared ``rq_tready`` net, which take
112 ps at SS. Delaying the requote registers' clock would cost more hold
buffer delay at SS than it gains, so the fix lies in a tree whose port
branches track the mean arrival at both corners. Why the branches scale
differently was not traced, and the fix has not been made.

Router rule violations
======================

Detailed routing left 24 cut-spacing violations on V6 in each top in R27
and 16 in R29. In R29's A0 all are VSS vias where the top's M7 straps land
on the M6 supply pins of the two west slices (x = 27.77 to 27.97 um,
y = 72.8 and 276.8 um), in pairs of cuts 8 nm apart, so two via arrays
overlap there. Sign-off's routing check reports no rule violation. The
grid has not been changed.

Routed repair
=============

The routed repair lifted the case analysis on both scan controls so that
the scan_en tree's slew and the shift paths would be repaired. With
``scan_mode`` free the scan outputs' paths read about -237 ps in functional
timing (A0 -235.9 ps, B0 -177.2 ps before the repair), and the repair chased
them and judged its rounds by them. In A0 the worst slack that it read
stayed at -236 to -237 ps through four rounds, two of them taken back. Holding ``scan_mode`` (R28a) took A0 from -115.1 to -24.2 ps, but B0's
hold repair then put buffers on its setup paths and B0 ended at -162.8 ps.
With the repair's extra rounds and every gain kept as well (R28c), B0 ended
at -49.1 ps. R28a ran at six threads and R28c at four, so the two B0
figures also differ in the thread count. R28c's settings went into the flow.

Slice clock buffers
===================

The slice's static drop of 1.27% sat at the SRAM clock buffer of intensity
bank 2, on the first site of a row beside the macro halo. The core M5 pair
next to the bank lies inside the halo and reaches no rail, so the buffer's
61 uA ran 4 um along the M1 and M2 rails to the next pair (VDD 0.6281 V at
the strap, 0.6220 V at the buffer). Bank 0's buffer was at 1.12% for the
same reason. Each SRAM clock buffer is now placed on the row site centred on
the nearest core M5 pair that crosses a row, which lengthens its clock wire
by 1 to 6 um. A slice run at four threads read 0.79% (VDD) and 0.87% (VSS),
with the worst points at the accumulator register files.

Top GDS merge
=============

The A0 whole run on R27 failed drc and lvs with the slice cell in the top's
GDS unlike the slice's own GDS, as in R22. This time the slice's GDS had not
changed during the run. An XOR of the two slice cells found three M6 shapes
apart (at y = 103.64 um in the slice). The top's DEF and the slice's GDS
both hold via cells named after their DEF vias, twelve names in common, and
the stock merge read the slice's cells onto the top's, so each of those via
cells took the union of both drawings. The top's GDS is now merged by
``flow/common/merge_gds.py``, which gives the top's own via cells the
design's name as a prefix before the cell GDS files are read. On the R27 A0
layout the slice cell then matched the slice's GDS on every layer.

The same run reported 934 M4.W.3 markers (M4 width an even multiple of the
minimum) and 2 M6.AUX.3 markers (M6 bends), the latter at the slice's
y = 103.64 um, and 8 V6.S.1-2-3 markers (V6 spacing) at the top's grid over
the slices. In R29 B0's run found, in the fifth of the die that the deck
samples, no M6.AUX.3 or V6.S.1-2-3 marker and
no slice cell unlike its GDS, but 936 M4.W.3 markers around (197.7,
206.6) um in the top's own wires and 2 M5.S.2 markers (M5 spacing) at the
north slices' pin edge. A0's run found 934 M4.W.3 markers at the same
place, 4 M5.S.2 and 2 V5.S.1-2-3 markers at the south slices' north pin
edge, and no slice cell unlike its GDS. The M4 markers do not come from the
via cells, and the cause of the three rules was not traced.

R29 sign-off
============

R29 is the flow of commit 5b7afa4 from the slice's clock tree on, the tops
from their floorplans, with the thread counts of CI. The slice's whole run
passes every check (SIGNOFF PASS). A0 had a whole run and B0 a run of every
check but the RTL-only bench, coverage, mutant and RTL checks, which A0's
run covers for the same RTL and testbench. The table below gives the main
figures.

=======================  ==============  ==============  ==============
Figure                   Slice           A0              B0
=======================  ==============  ==============  ==============
Setup, SS                +14.8 ps        -83.6 ps        -72.3 ps
Hold, registers          +8.6 ps         -3.1 ps (FF)    -8.8 ps (shift)
Hold, AXI4-Lite outputs  n/a             -31.3 ps (FF)   -39.7 ps (FF)
Static drop, VDD / VSS   0.79% / 0.87%   4.19% / 4.58%   3.26% / 4.86%
Deck DRC                 pass            3 rules         2 rules
LVS                      pass            pass            pass
Clock port skew          11.8 ps         pass            pass
Power, SS workload       114.9 mW        536.7 mW        533.1 mW
=======================  ==============  ==============  ==============

The verdict lines of the three runs were as follows.

::

    SIGNOFF PASS hda_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL hda_top_a0 (not signed off): 25 passed; failed: drc, levels; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL hda_top_b0 (not signed off): 20 passed; failed: drc, levels, goals; open: ir, slack; not applicable: record; not run: bench, coverage, mutants, rtl, frozen, antenna, rebuilt, faults

The tops' levels failures were their pending rows, left from the slice's earlier drop
miss, and B0's goals error the bench figures that a run without the bench
cannot give. Both tops' levels rows are now removed.

Every top setup miss starts at ``rq_tready`` (264 endpoints in A0, 287 in
B0), as described above. The slice's mutant run caught 28 of 30 drawn
mutants and 18 of 20 in control logic, after the bench's limits and epochs
tests gained heat terms at the width's rounding and reads of rows kept only
by their previous-period flag. The four survivors hold a clock gate or an
SRAM read enable open. A per-cycle trace of every top-level output in all
twelve bench tests was the same with each of them as without, and the
specification does not state the gating that they remove.

Bump feed points
================

Up to R25 the tops' drop was read with each supply fed along its whole M9
straps. The sign-off configurations now include the feed points that the
floorplan writes (one on each strap under each 16 um pad, 364 points a top),
as the power plan states. The copies under ``signoff/`` are compared with
the floorplan's after each top run (``make top-sources-check``), and a copy
with one point moved by 1 nm was rejected.

Own checks
==========

On the R27 layouts the equivalence jobs of A0 and B0 passed, the SLVT share
is 16.5% (A0 top), 15.7% (B0 top) and 14.8% over the A0 chip, the floorplan
check passed, and placed utilization is 82.9% (A0) and 87.7% (B0) of the
die counting slices and memories.
