==================================================================
R21 to R25 Slice grid and clock, top band, routed repair at the top
==================================================================

These runs followed the first whole sign-off pass (runs/r09_signoff.rst).
They mended the slice's drop and port skew, gave the slice views their scan
arcs, resized the top band for B0, and added a routed repair stage to the
tops. The RTL is unchanged from the freeze (683b6c5).

Runs
====

The table below lists each run, what changed before it and what it found.

=====  ================================================  ===========================================================
Run    Change before the run                             Finding
=====  ================================================  ===========================================================
R21    slice register files fed by own M5 pairs          slice whole run: drop 0.869% (was 5.60%), port skew 32.7 ps
R22    top band for B0's rows, routed repair, top        A0 whole run: setup -35.2 ps, drop 2.79% (was 13.8%); drc
       memories fed from M8, scan arcs in the views      and lvs found the slice cell unlike the slice's GDS, which
                                                         had been rewritten meanwhile; B0 partial: setup -144.6 ps,
                                                         register hold met
R23    SRAM clock buffers on copies of their tree        slice whole run: port skew 10.1 ps (passes), drop 1.27% at
       buffers                                           an SRAM clock buffer; 26 checks pass
R24    A0 on the R23 slice, SRAM clock copies at top     A0 partial: setup -119.6 ps at rq_tready, sdc fails on a
                                                         1.28 ns bound (since put back to 0.64 ns), eight slice
                                                         scan outputs without port buffers
R25    port buffers for ports under case analysis        router: A0 -160.1 ps setup, +2.1 ps hold; B0 -98.8 ps,
                                                         +3.8 ps; no sign-off run
=====  ================================================  ===========================================================

Slice
=====

The drop of R20 sat at the gamma and delta accumulators. Each draws about
16 mA (8.6 mW from its Liberty and 1.5 mW from the specification's macro
power) through eleven M4 pins, and only one core M5 pair crossed it, 2 um
from the pin centres. The current ran along the pins and up four V5 vias,
and the M4 runs and V4 vias alone gave about 23 mV. Each register file now
has three 0.312 um M5 pairs of its own at 1.92 um pitch, the middle one on
the pin centre line, tied to every M4 pin and every core M6 strap. R21 read
0.869% on VSS and 0.828% on VDD.

The port skew miss of R20 came after the tree. Five SRAM clock buffers had
been hung on one tree buffer, which then took 40 ps with a 53 ps slew, and
the port registers on its two leaves arrived 29 to 33 ps after the port
registers' mean. Each tree buffer that would drive SRAM clock buffers is
now copied, and the copy drives them alone. R23 read 10.1 ps at SS (limit
32 ps) and 17.6 ps of skew over all sinks.

The copies moved cells, and in R23 the worst drop is 1.27% at
``sram_clock_buffer_2``, at the end of a row beside intensity bank 2 that no
core M5 strap reaches. Halving the core M6 pitch read 0.87% on a layout
without the copies (R21's grid study), but doubles the M6 straps over which
the top routes east to west, and was not taken.

The slice views are now written without the functional mode's case
analysis on ``scan_en`` and ``scan_mode``, so they carry scan-in, scan-enable
and scan-out arcs. At the top in functional mode the slice scan outputs are
held low by case analysis on the slice pins, which a third equivalence job
proves (``make equiv-slice-scan-out``). A netlist whose first scan-out gate
takes ``rst_n`` in place of ``scan_mode`` was rejected at ``scan_out[0]``.

Tops
====

B0's band rows were 95.6% full once placed (the floorplan check, on the
placed R22 layouts before the change), because the floorplan had counted
the band's whole area against the cells as synthesized. Global routing
overflowed, hold repair found no room, and the new routed repair stopped
on legalization. The band was sized again over its rows, with 5% of growth
through placement, and the tops grew to 355.320 x 338.310 um (A0) and
355.320 x 318.060 um (B0). Placed, A0 fills 47.3% and B0 66.9% of their
rows and memories.

The tops now end with a routed repair stage on extracted parasitics, with
the scan controls' case analysis lifted so that the scan_en tree's slew is
repaired, and the fillers follow it. In R22 the routed repair took A0 from
-170 ps to -29 ps of setup by the router, and B0's hold from -11 ps to
+3 ps, and sign-off found B0's register hold met at every corner.

The hedge banks' drop of 13.8% came from one M6 strap a rail over each bank
and no M7 strap, so the current ran along M6 to the nearest M7 strap. Each
memory now carries its own M5 pairs, M6 and M7 straps landed on the M8
straps, the core M5 pitch is 5.94 um and the M8 pitch 6.25 um. R22 read
2.79%; what remains is the M8 run from the banks to their rail's bump
column, up to 17 um.

Two ideas were tried and dropped. Walking each top chain again along the
clock tree after the tree was built (branch by branch, and leaf by leaf)
cut the placed hold misses from 531 to 21, but added about 730 long wires,
and global routing came out at -245 ps setup against -125 ps without it.
``repair_clock_tree`` on the built tree moved the clock's skew from 140.7 ps
to 132.9 ps only.

Not checked
===========

DRC and LVS were not run on the R24 and R25 top layouts. The slice cell of
R24's B0 GDS was compared with the slice's GDS cell by cell and matched;
the cause of R22's mismatch was not found, and R22's M4.W.3 and M6.AUX.3
markers (936) lie inside the slices, where that slice cell was drawn. B0's drop was not
measured after the band change. The tops' drop is measured with the whole
M9 straps as sources; the bump points that the flow writes
(``power_sources.toml``) are not yet given to the sign-off command, and
with them the drop will read higher.
