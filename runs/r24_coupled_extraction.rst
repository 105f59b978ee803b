=========================================================
R45: flat timing with each level's metal beside the other
=========================================================

.. sectnum::

Run R45 timed both tops flat once with the coupling across the slice
boundary extracted, by ``make coupled-timing THREADS=6`` (5 min 19 s) and
``make coupled-timing-bad``, on the layouts of commit ad73f3e (run R46, the
same layouts as the release run R47). SRAM timing rests on typical-only
views, so every figure that touches an SRAM is an estimate.

Cause
=====

The top routes over the slices on M6 and M7. Its SPEF is extracted with
the slice as an abstract, and the extractor takes the abstract's
obstructions for no metal, so the slices' own M6 wires and straps beside
the top's M6 and their M5 wires below are missing from it. The slice's SPEF
is extracted on the slice alone, so the top's M6 and M7 wires over it, and
the top's M7 straps at 3.6 um pitch over every slice, are missing from that
one. The flat check reads the same two files.

Method
======

Each level is extracted again from its own final database, with the other
level's metal added as context (``checks/timing/coupled.mk``):

- Top: the slice's M5 and M6, signal wires and straps, placed for each of
  the four instances by its location and orientation (R0 for the south row,
  MX for the north row).
- Slice: the top's M5 to M7 over each instance and 1 um beyond its edges,
  moved into the slice's coordinates, one SPEF per instance and revision.

Signal wires become one net per source net and instance, named
``context_*``, without terminals. Straps are added to the matching supply
net. Wires on a pin where the two levels' nets meet are left out, since
the two nets are one conductor there. The extraction uses the flow's rules
and command. The same session first extracts the layout without context,
and that SPEF is the reference for every comparison below. The flat check
takes the eight slice SPEFs through a new ``FLAT_SLICE_SPEFS`` list.

The extractor leaves a net without terminals out of its result and counts
its metal as ground, as it does a supply's. The coupling to the context
therefore arrives in the SPEF as ground capacitance on the layout's own
nets, and the post-processing of coupling capacitors that was planned is
not needed. A check compares every net's total with the reference and
fails when no net gains load. A cross-check on A0's top gave each context
net a pin and kept the extraction despite the open context fragments. It
listed 1,046 couplings to the context on 202 nets (114.1 fF), found no
coupling between a net and its own continuation in the slice, and, with the
couplings turned to ground, gave every net's total within 0.10 fF of the
check's SPEF. The rest of the added load lies in couplings below the
extractor's pair threshold and on the straps.

The context is added in the database and not merged into a copy of the
DEF, because the DEF route changes the result on its own. A0's final DEF
read back and extracted with no context gave every net the capacitance of
the database's extraction, but other resistor networks. In A0's flat
timing (func, SS) the mean clock arrival at the port registers moved from
377.9 to 387.6 ps and setup WNS from -7.0 to -12.4 ps. The reference
extraction from the database differs from the flow's own SPEF of the tops
by 27 fF in all and at most 0.30 fF on a net (``net8361`` in A0), and it
gives the flow's flat figures to 0.1 ps in every mode and corner. The
slices' reference equals their flow's SPEF.

Two placement checks guard the context. At the top, every context shape on
M6 must lie on the instance's M6 obstructions as the router places them
(all 60,800 did). At the slice, the top's wires must meet the slice pins
(469 of the 471 joined pins were met in each instance).

Added load
==========

The added capacitance per level and instance is given in the table below,
against the reference.

=========  ========  ======================  =========  ===========================================
Level      Revision  Nets with added load    Sum (fF)   Largest per net
=========  ========  ======================  =========  ===========================================
top        A0        697 of 60,142           376.2      3.52 fF, ``scan_out[5]`` (32.34 to 35.85)
top        B0        865 of 59,619           487.1      4.56 fF, ``scan_out[9]`` (37.95 to 42.51)
u_slice0   A0        12,794 of 50,381        1,065.7    2.62 fF, ``net3418`` (9.13 to 11.75)
u_slice1   A0        12,755                  1,015.7    2.65 fF, ``net4196`` (20.01 to 22.66)
u_slice2   A0        12,283                  920.8      1.98 fF, ``net3418`` (9.13 to 11.11)
u_slice3   A0        12,236                  899.0      1.86 fF, ``clock_root_net_0`` (41.48 to 43.34)
u_slice0   B0        13,051                  1,127.2    3.53 fF, ``net4178`` (10.50 to 14.02)
u_slice1   B0        13,123                  1,113.3    4.33 fF, ``net1786`` (14.15 to 18.47)
u_slice2   B0        12,319                  932.8      2.35 fF, ``net3418`` (9.13 to 11.49)
u_slice3   B0        12,429                  926.2      1.87 fF, ``clock_root_net_0`` (41.48 to 43.35)
=========  ========  ======================  =========  ===========================================

No net lost load. At the top, 329.4 of A0's 376.2 fF come from the slices'
signal wires. In the slices most of the load comes from the top's M7 straps
and their vias down to the slice's M6 straps (signal wires alone: 183.9 of
1,015.7 fF in A0's ``u_slice1``). The slices' clock nets carry part of it,
so a slice SRAM clock pin (``u_slice0`` intensity bank 2) is clocked 3.3 ps
later at SS and 2.3 ps later at FF, while the top's port registers keep
their arrival (377.9 ps in A0 at SS).

Timing
======

The flat check's figures without and with the context are listed below, in
ps. Only A0's functional setup at SS moved by more than 0.2 ps.

========  =====  ======  ==================  ==================  ==============  ==============
Revision  Mode   Corner  Setup WNS           Setup TNS           Hold WNS        Hold TNS
========  =====  ======  ==================  ==================  ==============  ==============
A0        func   SS      -7.0 / -10.0        -50.4 / -82.8       12.7 / 12.7     0 / 0
A0        func   FF      82.2 / 82.2         0 / 0               6.5 / 6.5       0 / 0
A0        shift  SS      499.0 / 499.0       0 / 0               12.5 / 12.5     0 / 0
A0        shift  FF      567.0 / 567.0       0 / 0               5.1 / 5.1       0 / 0
B0        func   SS      1.8 / 1.8           0 / 0               18.0 / 18.0     0 / 0
B0        func   FF      82.4 / 82.4         0 / 0               4.4 / 4.4       0 / 0
B0        shift  SS      500.6 / 500.6       0 / 0               21.4 / 21.6     0 / 0
B0        shift  FF      564.3 / 564.3       0 / 0               6.2 / 6.2       0 / 0
========  =====  ======  ==================  ==================  ==============  ==============

A0's worst paths are south AXI4-Lite inputs, whose wires run from the pins
on M7 over ``u_slice1`` to the band and gain 1.1 to 1.6 fF each. B0's worst
setup and every worst hold path is the ``rq_tready`` cone at the east edge,
which no slice is near. Lines from the report::

    a0 func SS     setup endpoint     -6.9    -10.0    -3.2 ps  u_axil.write_value[6]$_DFF_P_/D
    a0 func SS     setup endpoint     -7.0     -9.7    -2.7 ps  u_axil.write_value[21]$_DFF_P_/D
    a0 func SS     setup endpoint     -5.1     -9.2    -4.1 ps  u_axil.write_value[18]$_DFF_P_/D
    a0 func SS     setup worst path, plain       -7.0 ps  s_axil_wdata[21] -> u_axil.write_value[21]$_DFF_P_/D
    a0 func SS     setup worst path, context    -10.0 ps  s_axil_wdata[6] -> u_axil.write_value[6]$_DFF_P_/D
    b0 func SS     setup worst path, context      1.8 ps  rq_tready -> u_requote.show_upper[17]$_DFF_P_/D
    b0 func FF     hold  worst path, context      4.4 ps  rq_tready -> u_requote.entry_valid[0]$_DFF_P_/D

The later slice clocks help paths into the slices and cost paths out of
them. The worst crossing setup path went from 6.0 to 8.4 ps in A0 (Greeks
write data into ``u_slice3``) and from 13.9 to 10.8 ps in B0 (requote data
out of ``u_slice2``). Crossing hold grew by about 2 ps at FF.

Margin
======

The margin that the coupling needs is the largest slack that it takes from
an endpoint within 32 ps (5% of the period) of failing, in the functional
mode. The table below gives it by level. No setup endpoint lies within
32 ps at FF or in shift mode, and shift-mode hold moved as functional hold
did.

========  ===============  ===================================================  ===================================================
Revision  Check            Top                                                  Slices
========  ===============  ===================================================  ===================================================
A0        setup at SS      4.4 ps, ``u_axil.write_strobe[1]`` (-1.9 to -6.3)    4.6 ps, ``u_slice1`` intensity bank 1 read enable
B0        setup at SS      6.3 ps, ``u_requote.g_entry[0].data[67]``            5.9 ps, ``u_slice1`` intensity bank 1 read enable
A0        hold at FF       0.1 ps                                               2.6 ps, ``u_slice0/u_input.bump_s2[5]``
B0        hold at FF       0.2 ps                                               1.1 ps, ``u_slice1`` lane 0 ``scaled_s6[3]``
========  ===============  ===================================================  ===================================================

Over all endpoints the largest losses were 10.1 ps of setup at the top
and 16.2 ps in a slice (``u_slice0/u_packer.req_data[60]``, 439.8 to
423.6 ps), and 5.3 ps of hold in a slice at SS, each on an endpoint with
far more slack. As long as the context is not part of sign-off, the tops
need about 6.5 ps of setup margin at SS for it, on the top's own paths and
on the slices' paths under the top's clock alike, and the slices' paths
about 3 ps of hold margin at FF. The top's own hold needs none. The slice
alone signed off with +14.4 ps of setup and +8.2 ps of hold in R44 and R47,
more than these losses. The tops, within a few ps, have no such room.

Bad inputs
==========

The bad inputs of ``make coupled-timing-bad`` and their results are listed
below. Both were rejected for the reason given.

=========================================  ===============================================================
Input                                      Result
=========================================  ===============================================================
Slice SPEF without context, load check     fails: no net of the SPEF gains load from the context
A0 context with ``u_slice2`` placed R0     fails: 9,599 of 60,800 context shapes on M6 lie off the
                                           slices' own M6, and no SPEF is written
=========================================  ===============================================================

Not checked
===========

- Crosstalk delay. Couplings are counted as ground, once, with no timing
  windows, so opposite switching on both sides would cost more.
- The top's M8 and M9 mesh over the slices, and the slices' M4 and below
  under the top.
- Sign-off's own extraction and timer. Every figure is the router's.
- The TT corner, and the clock arrival check (``make clock-tree``) with the
  new SPEFs.
- Why the DEF route changes the resistor networks. Sign-off reads the
  tops as DEF, so its own extraction may differ from the flow's SPEF in
  the same way.
