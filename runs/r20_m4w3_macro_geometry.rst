=================================================
R36c and R36d: SRAM pin geometry in the slice GDS
=================================================

Both tops failed the deck on M4.W.3 markers inside the slices' SRAM
outlines, on the slice's own M4 to M5 power vias (``VIA45_1_5_58_58``) over
the SRAMs' M4 supply rails (runs/r13_pin_strip_and_signoff.rst, M4 width
markers). The slice's own run passes the deck over the same vias. Runs R36c (slice) and R36d (A0) drew
the SRAMs' pin geometry into the slice GDS and ran the deck of the slice
and of A0 on it. The M4.W.3 markers were gone, but both levels then failed
on the kit's own pin geometry, so the change was taken out again. The RTL
and the layouts are unchanged.

Cause
=====

The kit's fake SRAMs have empty GDS cells. Sign-off cuts the GDS into
windows for the deck and, for every SRAM that the checked level's DEF
places, draws the LEF pin rectangles into the window on the drawing
datatype (M4, 40/0). Obstructions are not drawn, and a marker on those
pins is not judged. This was read from the 48 windows of the slice's deck
run (``--only drc``, sign-off 1.6d). Their window reports hold 226 M4.S.2
and 22 M4.W.5 markers at the SRAM pin edges, and the run's list of judged
markers holds none. The window files differ from the slice GDS only on M4
and only inside the SRAM outlines, and those shapes are the LEF pins,
among them the 96 nm VDD and VSS rails that alternate every 0.384 um. The slice's vias land on those
rails, so their M4 enclosures merge with the rails and pass M4.W.3.

At the top the same step covers only the SRAMs that the top's DEF places
(``fakeram7_128x64`` and ``fakeregfile_32x46``, as the run's note says).
The 40 SRAMs inside the four slices are read from the slice GDS, where
their cells were empty. Each via enclosure then stands alone on M4 as a
96 nm wide shape, which is an even multiple of the minimum width, and the
deck marks it.

Change
======

The slice GDS recipe (``flow/slice.mk``) ran a new script,
``flow/common/macro_cells.py``, after the DEF was streamed (commit
488c535). It drew every LEF pin rectangle of each slice SRAM into the
SRAM's cell, on the layer that the DEF reader maps the LEF layer to. The
counts are listed in the table below.

=====================  ==========  =========
Macro                  Rectangles  Per slice
=====================  ==========  =========
``fakeram_256x128``    486 on M4   4
``fakeregfile_128x64`` 298 on M4   4
``fakeregfile_32x46``  174 on M4   2
=====================  ==========  =========

The new slice GDS differs from the old one only by these shapes (1,660 um2
of M4). Every M4 shape that sign-off drew inside the SRAM outlines of the
48 slice windows lies in the new GDS, and inside each window the new GDS
adds nothing that sign-off had not drawn. The top's GDS merge reads the
slice GDS, so the top's own four ``fakeregfile_32x46`` cells carry the same
pins. In the top's 245 deck windows the M4 inside the 40 nested SRAM
outlines equals the merged GDS, so sign-off read the drawn pins.
``make macro-cells-bad`` (commit f9f0f76) saw the script fail on a LEF
port with a polygon and on a cell that already had layout. Both commits
were reverted in 70e110f.

Memories in the top configurations
----------------------------------

Sign-off's guide to levels asks for a ``[[macro]]`` at both levels for a
memory inside a hardened block. Both top configurations already have one
for ``fakeram_256x128`` and ``fakeregfile_128x64``, with the project's
models. A ``lef`` key was not added, since sign-off already reads the
kit's LEF of every fake SRAM and draws pins only where the top's DEF
places an SRAM, which it never does for the nested ones. A ``gds`` key was
not added either, because it makes the memory a macro of the project's own
that needs a SPICE netlist or an earlier passing deck run on that GDS
file, and the kit has no GDS with layout for these macros.

Runs
====

The A0 deck was run on a top GDS merged by ``flow/common/merge_gds.py``,
as the top's GDS recipe does, from the routed A0 ``final.def`` and the new
slice GDS. The figures before come from the last kept A0 report, which was
run on the same ``final.def`` and the old slice GDS (equal SHA-256 digests)
and gives the A0 figures of R34d. The slice was run on its unchanged
``final.def`` with the new GDS.

The figures are listed in the table below. Marker counts are those that
sign-off judged, over the same number of sampled windows (245 of 1224 at
A0, 48 of 238 in the slice).

=========================  ===============  ==================
Figure                     Before           After (R36c, R36d)
=========================  ===============  ==================
A0 M4.W.3                  934              0
A0 M4.S.2                  0                296
A0 M4.W.5                  0                42
A0 V5.S.1-2-3              1                1
Slice deck                 pass             210 M4.S.2, 14 M4.W.5
Slice deck, rails alone    pass             208 M4.S.2
Slice LVS                  pass             pass
=========================  ===============  ==================

::

    FAIL  drc          3 of 6 items passed, 4288 s
            fail rule/M4.S.2: 296 of 'Min. horizontal spacing between M4 : 40nm' at (200.23, 205.39) in hda_top, ...
            fail rule/M4.W.5: 42 of 'Min. horizontal width of M4 : 44nm' at (280.50, 223.87) in hda_top, ...
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64
            note: nothing fails under the pending row hda_top_a0:drc:rule/M4.W.3 in signoff 1.6d: remove the row if its fault is mended
    FAIL  drc          3 of 5 items passed, 562 s   (slice)
            fail rule/M4.S.2: 210 of 'Min. horizontal spacing between M4 : 40nm' at (56.75, 105.37) in hda_slice, ...

Once their cells hold layout, sign-off no longer takes the SRAMs as black
boxes at either level (the LVS note reads "traced to their pins, and not
checked inside"), so markers on their pins are judged. Every new marker
lies within 48 nm of an SRAM's pin edge, in macro coordinates. The signal
pins are 24 nm squares at x = 0 to 0.024 um and the supply rails start at
x = 0.048 um, so each pin stands 24 nm from the rails beside it, against
the 40 nm of M4.S.2. A pin that no wire reaches keeps its 24 nm width,
against the 44 nm of M4.W.5 (``rdata_out[58]`` to ``rdata_out[61]`` of
``fakeregfile_128x64`` among the markers). Both faults belong to the kit's
LEF abstract, which sign-off judges at neither level while the SRAMs stay
black boxes.

The pins were therefore taken out of the slice GDS again, and the M4.W.3
rows stay pending with a 'tool:' reason. The geometry that sign-off checks
at the slice level cannot be put into the GDS without losing the black-box
treatment, and sign-off draws pins only for the SRAMs that the checked
level's DEF places.

A slice GDS with the VDD and VSS rails alone drawn into the SRAM cells
(329 rectangles, made by hand for this check and not kept) was run through
the slice deck as well. M4.W.5 was gone, and 208 M4.S.2 markers remained
at the same pin edges, now between the slice's own wires on the pins and
the rails 24 nm beside them. The slice's routing to the kit's pins
therefore breaks M4.S.2 against the rails wherever the rails are drawn,
and passes only because sign-off leaves a black box's pins unjudged. A top
run on the rails alone was not made.

Not run
=======

Only the deck was run at A0 (once, in 71 minutes on three cores), and
only the deck and LVS in the slice. B0
was not run, since its markers have the same cause. The A0 deck ran on
the windows that sign-off samples by default, so the other 979 windows
were not checked. No whole sign-off run was made, and no figure in the
README changes.
