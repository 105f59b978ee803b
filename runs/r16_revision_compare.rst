================================
Revision comparison of A0 and B0
================================

B0 reuses A0's RTL and slice layout and re-implements the top alone, with the
north strip removed. ``make revisions-compare`` holds the routed layouts of
both revisions to that rule. It was run on the R35c layouts of commit 4943655
and on four faulty copies of B0 (``make revisions-compare-bad``).

What is compared
================

The script (checks/revisions/compare_revisions.py) reads both tops' final
DEF and GDS, the slice's GDS and LEF, and the strip height from the
Floorplan section of the implementation specification. The table below lists each comparison.

=======================  ======================================================================
Item                     Rule
=======================  ======================================================================
Outline                  B0 has A0's width and A0's height less the strip, from the same origin
West, east, south pins   Same names on the same edge, same layers and shapes at the same
                         coordinates
North pins               Same names in the same order along x, same layers and x extents, y
                         lowered by exactly the strip height
Slice instances          ``u_slice0`` to ``u_slice3`` with the same cell, location, orientation
                         and status in both DEFs, and placed in each GDS as in its DEF
Slice cell               The slice cell in each top GDS equals the slice GDS, layer by layer
Slice boundary           The slice's placement boundary (layer 235/0) in every GDS matches the
                         LEF size at the origin
Slice abstract           The LEF macro that each top's GDS merge read equals the slice LEF
=======================  ======================================================================

Cells are compared by content. Each cell gets a digest per GDS layer from
its own shapes and from the digests and placements of its child cells, so a
renamed cell with the same content matches. The slice LEF is compared by the
text of its MACRO section. Supply pins are not compared, because they carry
each revision's own power grid. Pin direction is not compared.

Each top's GDS merge writes a layer file (klayout.lyt) beside the GDS, and
that file names the LEF files that the merge read. This is the record of
the slice abstract that the check reads. The place-and-route database read
the same make variable (``TOP_SLICE_LEF``), but the check does not read the
databases.

Result on the R35c layouts
==========================

The run passed in 38 s on one core, with at most 1.1 GB resident. Its table
is below.

::

    item                                            A0                               B0                               result
    outline width (um)                              355.320                          355.320                          ok
    outline height (um), strip 20.250               338.310                          318.060                          ok
    west pins                                       260                              260                              ok
    east pins                                       146                              146                              ok
    south pins                                      287                              287                              ok
    north pins, lowered by the strip                130                              130                              ok
    signal pins on no single edge                   0                                0                                ok
    supply pins (not compared)                      2                                2                                ok
    u_slice0                                        hda_slice (11.232, 0.000) N      hda_slice (11.232, 0.000) N      ok
    u_slice1                                        hda_slice (183.600, 0.000) N     hda_slice (183.600, 0.000) N     ok
    u_slice2                                        hda_slice (11.232, 183.060) FS   hda_slice (11.232, 183.060) FS   ok
    u_slice3                                        hda_slice (183.600, 183.060) FS  hda_slice (183.600, 183.060) FS  ok
    slice cell hda_slice, slice GDS 06e32571d7c0    06e32571d7c0                     06e32571d7c0                     ok
    hda_slice placements in GDS, as in DEF          4                                4                                ok
    hda_slice boundary, LEF size 160.488 x 135.000  160.488 x 135.000                160.488 x 135.000                ok
    hda_slice LEF macro, slice LEF c682d75dcf18     c682d75dcf18                     c682d75dcf18                     ok
    revisions: PASS

Duplicate shapes in the top GDS
===============================

A first digest that counted every shape gave a different slice cell in each
top than in the slice GDS. The cause is in the GDS merge. It reads the kit's
cell GDS and then the slice GDS, which holds the same standard cells, and
KLayout merges cells of the same name, so every standard cell in a top's GDS
holds each of its shapes twice (AND2x2_ASAP7_75t_L has 6 M1 polygons in the
slice GDS and 12 in A0's). The geometry is unchanged. The digest therefore
takes each cell's shapes on a layer as a set. Instances are still counted
one by one. The merge was not changed.

Faulty inputs
=============

Each faulty input is written from the R35c B0 layout by
tests/cases/revision_faults.py. The make target requires a non-zero exit,
the FAIL verdict, the expected reason, and no failure of another kind. All
four were rejected, as the table below shows, in 2 min 42 s in all.

======================================  ================================================================
Fault in B0                             Failure reported
======================================  ================================================================
``gw_valid`` 0.432 um east in DEF       ``south pin gw_valid moved: A0 M7 (171.200 0.000 171.232 0.384),
                                        B0 M7 (171.632 0.000 171.664 0.384)``
``hr_tdata[0]`` and ``[1]`` swapped     ``north pin order differs from position 0: A0 hr_tdata[0],
                                        B0 hr_tdata[1]``, and both pins off their lowered A0 places
``u_slice1`` one site east in DEF       ``u_slice1 stands at hda_slice (183.654, 0.000) N FIXED in B0
                                        and hda_slice (183.600, 0.000) N FIXED in A0``, and B0's GDS
                                        placements no longer match its DEF
Slice M2 path 0.054 um east in GDS      ``slice cell hda_slice in the B0 GDS differs from the slice GDS
                                        on layers 20/0``
======================================  ================================================================

A missing B0 DEF, a DEF cut off before its PINS section ends and a plan
whose strip figure could not be read each ended in ``revisions: FAIL`` with
exit 1. These three were run by hand and are not make targets.

Not run
=======

The comparison ran on the R35c snapshot alone, not on a rebuilt layout.
Sign-off was not run. The check does not read the place-and-route
databases, so the slice abstract that they were built with is inferred from
the GDS merge's layer file and the shared make variable.
