=====================================
Hand-off views on the R35c layouts
=====================================

The hand-off views of the slice, A0 and B0 were built by ``make handoff``
from the routed databases of run R35c (commit 4943655), with the scripts of
commit f8242d6 and a clean tree. The layouts were read as they stood, and
``make -n handoff`` listed no layout stage. Each level got its GDS, both
netlists, the SPEF, the abstract, Liberty at SS, TT and FF, the SDC of both
modes, setup and hold reports of both modes at SS and FF, the static drop of
each rail and a manifest. The tops' GDS was merged again first, for the
fault described below.

Build
=====

The build ran 21 sessions of the router, each on one thread with the
Liberty of one corner, three at a time. The times are listed in the table
below. They varied by about a quarter between runs, with other work on the
machine.

==========================  ==========  ========  ===============
Target                      Wall time   CPU time  Largest session
==========================  ==========  ========  ===============
``make handoff``            74 s        217 s     1.0 GB
``make handoff-check``      61 s        61 s      0.6 GB
``make handoff-check-bad``  43 s        43 s      0.7 GB
==========================  ==========  ========  ===============

GDS merge
=========

The first run of the GDS check on A0's GDS from R35c failed with 474
faults:

.. code-block:: text

   gds a0: 338 structures, 284 kit cells compared, hardened blocks compared: hda_slice
   FAIL  gds a0: XOR2x1_ASAP7_75t_R differs from the kit's cell of that name
   FAIL  gds a0: NOR2x2_ASAP7_75t_R differs from the kit's cell of that name

Every kit cell that the slice also uses held each shape twice (320 shapes
in ``XOR2x1_ASAP7_75t_R`` against 160 in the kit), and each was reported
against the kit and against the slice. The merge reads the kit's GDS and
then the slice's, which carries its own copy of the kit cells it uses, and
the reader added the second copy to the first. The merge now has a later
stream replace a cell of the same name (commit fc4d380). Both tops' GDS
was merged again from their R35c DEFs with the flow's own recipe, and the
results are compared in the table below.

=================================  ==============  ==============
A0 GDS                             R35c            Merged again
=================================  ==============  ==============
Structures                         338             338
Kit cells unlike the kit's         237             0
Top, slice and via cells changed                   none
Size                               165.6 MB        163.7 MB
GDS check                          FAIL            PASS
=================================  ==============  ==============

B0 gave the same figures. The doubled shapes lay exactly on each other, so
they changed no outline that DRC or LVS reads, which is why sign-off did not
show them.

Checks
======

``make handoff-check`` passed every check at every level, as listed in the
table below. The views check links the abstract and the Liberty into a
wrapper and times it with nominal delays, so it judges only that paths are
timed, not their slack.

=====  ======================  ==================================  ======================
Level  Pins                    GDS                                 Views (SS, TT, FF)
=====  ======================  ==================================  ======================
Slice  471 signal, 2 supply    259 structures, 237 kit cells       946 arcs at each
A0     823 signal, 2 supply    338 structures, 284 kit cells,      1236 arcs at each
                               the slice
B0     823 signal, 2 supply    338 structures, 284 kit cells,      1236 arcs at each
                               the slice
=====  ======================  ==================================  ======================

``make handoff-check-bad`` damaged copies of A0's views, and each check
failed with the fault named, as listed in the table below.

====================================  ==============================================================
Bad input                             Verdict line
====================================  ==============================================================
``rq_tvalid`` an input in the LEF     signal pin rq_tvalid is INPUT in the abstract and output in
                                      the netlist
Top's ``VIA_VIA56`` merged into the   VIA_VIA56 differs from the cell of that name in hda_slice;
slice's cell                          the top's cell VIA_VIA56 takes the name of a cell of hda_slice
Two structures named ``VIA_VIA56``    two structures are named VIA_VIA56
``clk`` renamed in the SS Liberty     pin clk of the abstract is missing from the timing view
====================================  ==============================================================

Figures
=======

The timing figures are the router's timer on the extracted parasitics,
one corner a session, with the slices timed by their Liberty views and the
SRAMs by their typical-only views. They are estimates, and sign-off's
worst figures of R35c over all modes and corners are given beside them.

=====  ==================  ================  =============  =============================
Level  Mode and corner     Setup WNS (ps)    Hold WNS (ps)  Sign-off, setup and hold (ps)
=====  ==================  ================  =============  =============================
Slice  func SS, func FF    +5.5, +82.5       +23.1, +8.9    +14.8 and +8.6 (R34d)
Slice  shift SS, shift FF  +7578.7, +7777.7  +23.1, +8.9
A0     func SS, func FF    -64.0, +44.1      +1.1, -1.2     -36.1 and -0.3 (shift, SS)
A0     shift SS, shift FF  +512.6, +576.3    +0.3, +0.5
B0     func SS, func FF    -35.5, +66.9      +2.8, -3.1     -53.5 and -4.0 (FF)
B0     shift SS, shift FF  +512.3, +574.8    -0.6, -2.7
=====  ==================  ================  =============  =============================

B0's hold misses end at a requote ready-path register
(``u_requote.entry_valid[0]``) from ``rq_tready`` in both modes, and A0's
at FF at ``u_axil.s_axil_arready`` from ``s_axil_rready``.

The static drop is listed in the table below. It takes each SRAM at its
stated power, each slice at the power of the slice's own run and every
other cell at the timer's default activity.

=====  ==========  ========  ========  ===================================
Level  Power       VDD       VSS       Worst point
=====  ==========  ========  ========  ===================================
Slice  101 mW      1.82%     1.82%     output buffers under the pin strip
A0     445 mW      1.89%     2.87%     ``sram_clock_buffer_1``, ``u_slice0``
B0     442 mW      1.84%     2.17%     ``load_slew30498``, ``sram_clock_buffer_1``
=====  ==========  ========  ========  ===================================

These are estimates. The slice's 101 mW stands against 46 mW at the
workload with its SRAMs at their stated power (R31c) and 114.9 mW in
sign-off's own figure, so these drops match neither, and the slice's 1%
share and the top's 2% share are judged by sign-off alone.

Not checked
===========

- Sign-off was not run on the hand-off views or on the GDS merged again.
  DRC and LVS of the new GDS are unchecked.
- The tops' abstracts were read by the timer alone, never by a router, and
  close M9 over the whole die, power pins included.
- The SDC files name the reference register that the SS session found.
  The FF sessions chose their own, which may differ.
- The drop runs warn that each slice's supply pins have metal that no wire
  or via joins to a source, and take the pins as joined.
- The sign-off reports of R35c that came with the layouts read A0's drop
  as 4.17% and 4.78% and B0's as 3.41% and 4.87%, marked open, against the
  1.83% and 1.85% of A0 that the README gives for the same run. This was
  not resolved here.
