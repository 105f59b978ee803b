=================
Integration notes
=================

.. sectnum::

Cofferdam-HDA is delivered as a hardened top level (``hda_top``) in two
revisions, A0 and B0. Each holds four placed copies of one hardened slice
(``hda_slice``) around a band of top logic. The behaviour at the ports and
registers is specified in doc/interface.rst, and the floorplan, clocking and
budgets are derived in doc/plan.rst.

Block and revisions
===================

The slices stand as a 2 x 2 array around a horizontal band that carries the
top logic. The south row is placed R0 and the north row MX, so that the
slice pins of both rows face the band. The outlines are listed in the table
below (implementation specification, section RTL freeze).

=========  ===================  ===========  ================================================
Layout     Outline (um)         Area (um2)   Content
=========  ===================  ===========  ================================================
A0 top     355.320 x 338.310    120,208.3    Four slices, the band and a north strip
B0 top     355.320 x 317.790    112,917.1    A0 less the north strip
Slice      160.488 x 135.000    21,665.9     ``u_slice0`` to ``u_slice3`` in each top
=========  ===================  ===========  ================================================

B0 is A0 less a north strip of 20.520 um, which is 6% of A0's height
rounded up to whole rows. The strip in A0 has no rows, so the top logic of A0 is placed
and clocked as in B0. Both revisions are built from the same RTL and contain
the same slice layout. The die keeps its width, its slice positions and the
coordinates of every west, east and south pin. The north pins keep their
order and x offsets on the lowered north edge.

``make revisions-compare`` checks these rules on the final DEF and GDS of
both revisions, holds B0 to at most 94% of A0's height, and checks that the slice cell in both GDS files and the
slice abstract that both were merged with are the slice's own.

Clocks
======

Clock pins
----------

The integration must provide the clocks listed in the table below. The x
positions are those of the pin map (section 6) and hold in both revisions.

=================  ==========  ========  ===========  ==================================================
Pin                SDC clock   Period    x (um)       Requirement at the pin
=================  ==========  ========  ===========  ==================================================
``clk``            clk         640 ps    172.240      Core clock
``s_axil_aclk``    axil_clk    1280 ps   172.944      ``clk`` divided by two, within 50 ps (section 2.3)
``scan_clk``       scan_clk    10 ns     174.416      Used only while ``scan_mode`` is 1
=================  ==========  ========  ===========  ==================================================

The three pins are on M7 at the south edge, in front of the channel between
the two south slices. The first buffer of each clock (a BUFx24) is fixed
beside its pin, and a trunk runs up the channel on M6 and M7 to the root
selects at the middle of the band. From the core select, one branch drives
the four slice clock pins through a buffer at the centre of the band and
one arm buffer per column, and a binary tree along the band drives the top
registers. The slices' registers and the top's are balanced to each other
at their mean arrival (implementation specification, section Clock
distribution).

Latency
-------

The chip must plan each clock pin as a sink whose registers are reached a
fixed latency after the pin. The mean ``clk`` arrival from the pin, as
measured by ``make clock-tree`` (the router's timer on the extracted
parasitics of each level, one corner loaded at a time) on the layouts of the
release run R47 (commit f4382f3), is given in the table below. The slice
pins are measured at the top, the slice registers in the flat view of both
levels, and the top registers at the top alone.

=============================================  =====  =====  =====  =====  =====  =====
Mean ``clk`` arrival from the pin (ps)         A0 SS  A0 TT  A0 FF  B0 SS  B0 TT  B0 FF
=============================================  =====  =====  =====  =====  =====  =====
Slice clock pins                               188.7  146.1  122.5  183.9  141.6  118.2
Registers of slice 0 (flat)                    373.1  290.0  243.7  370.3  287.6  241.4
Top registers                                  382.3  292.6  242.6  370.5  282.6  233.5
Top port registers (the port budgets' base)    383.2  293.1  242.9  373.1  284.4  235.0
All registers (flat), spread max - min         60.6   44.1   35.0   46.3   34.0   32.6
=============================================  =====  =====  =====  =====  =====  =====

The slice's own mean insertion, from its clock pin to its registers and
SRAM clock pins, is written beside each slice timing view. The figures of
the release run are listed in the table below.

======  ===================================  ===========================
Corner  Slice mean insertion (ps), R47       Spread, max - min (ps)
======  ===================================  ===========================
SS      206.1                                36.8
TT      156.3                                29.9
FF      128.9                                26.7
======  ===================================  ===========================

The latency falls by about 24% from SS to TT and by 37% from SS to FF at
both levels. The layouts of run R35c had a mean arrival of about 626 ps at
SS, and views made from them must not be combined with the figures above.

AXI4-Lite clock
---------------

``axil_clk`` is divided from the same source as ``clk``. Each of its rising
edges must reach the ``s_axil_aclk`` pin within 50 ps of the coincident
``clk`` rising edge at the ``clk`` pin, at every corner. The block's
sign-off covers a source latency of -50 to +50 ps on ``s_axil_aclk``, so that
every path between the two clocks is an ordinary single-cycle path of the
faster clock. Inside the block the AXI4-Lite tree is built from its own
select and delayed to the core registers' mean arrival, within 30 ps.

An outside divider lags its input by 35 to 90 ps across corners, so the
divided clock must be balanced against ``clk`` by the chip's clock tree.
Both pins stand within 1 um of each other, and the tolerance applies at the
pins, so the block's own latency does not enter it.

Port budgets
============

Every port budget counts from the mean clock arrival over the registers of
that port, and the timer gives a port path no common-path credit against
that reference. The budgets are the delay outside the block, as SDC input
and output delays, and are listed in the table below (implementation
specification, section Interfaces and budgets).

==========================  ========  ========  =================================================
Ports                       Input     Output    Source
==========================  ========  ========  =================================================
``fill*_tvalid/tdata``      288 ps              Specification
``fill*_tready``                      288 ps    Own, the gateway samples it as it drives data
``rq_tvalid/tdata/tkeep``             416 ps    Specification
``rq_tready``               416 ps              Specification
``gw_*``                    320 ps    320 ps    Specification
``s_axil_*``                640 ps    640 ps    Specification, on ``axil_clk``
``hr_tvalid/tdata``                   256 ps    Specification
``hr_tready``               256 ps              Own, the same distance as the report data
==========================  ========  ========  =================================================

In shift mode every port has 2 ns of the 10 ns scan period each way, and in
functional mode the scan data pins keep the south edge's 320 ps. Inputs are
driven and outputs loaded as stated in doc/interface.rst, section Ports.

The chip must time its side of each port from the same reference edge,
which lies at the top registers' mean arrival of section 2.2, and must take
no common-path credit for the clock path that it shares with the block. The early and late spread of the
block's port registers about that mean is already inside the block's
share. The sign-off limit on that spread is 32 ps at every port register.
The hand-off SDC names the register nearest the mean arrival at SS, which
the port delays refer to (section 7).

Resets, modes and bring-up
==========================

The integration must provide the resets listed in the table below. Both are
active low, asserted asynchronously and released through a two-stage
synchronizer inside the block, so either can be asserted and released at
any time.

====================  =========================================================
Pin                   Requirement
====================  =========================================================
``rst_n``             Low for at least 16 ``clk`` cycles, both clocks running
``s_axil_aresetn``    Low for at least 8 ``s_axil_aclk`` cycles, both clocks running
====================  =========================================================

The effect of each reset alone is given in doc/interface.rst, section Reset
length and effect. The mode pins are static in each mode, as listed in the
table below.

==============  =============  ===========  =====================================================
Mode            ``scan_mode``  ``scan_en``  Operation
==============  =============  ===========  =====================================================
``func``        0              0            Functional, on ``clk`` and ``s_axil_aclk``, with
                                            ``scan_clk`` held low
``shift``       1              1            Ten chains on ``scan_clk`` (``scan_in[9:0]``), resets
                                            held inactive, every clock gate open
==============  =============  ===========  =====================================================

After power-up, or after any core reset, software brings the block up in
the order below.

1. Release both resets. The block runs its clear walk (256 core cycles),
   and no port accepts a transfer until the walk has ended.
2. Wait for the AXI4-Lite port to accept, and check that
   ``STATUS.CLEARING`` reads 0.
3. Write ``EPOCH_LEN`` and ``CTRL.BUMP``.
4. Write the parameter word of each underlying, low half first
   (``PARAM_LO``), then the high half (``PARAM_HI``), which commits it.
5. Let the pricing engine load the Greeks words.
6. Set ``CTRL.FILL_EN``. The fill ports open and the epoch counter starts.

A core reset alone clears ``CTRL.FILL_EN``, every SRAM and every counter,
so the whole sequence must be run again after it. An AXI4-Lite reset alone
clears the registers and ``CTRL.FILL_EN`` but keeps the tables, so steps 3
and 6 suffice.

Power
=====

The block routes signals on M1 to M7 (the slices on M1 to M6), and M8 and
M9 carry its power mesh only. The mesh is fed from the package bumps, which
are 16 um pads. One rail's bumps are placed every 50 um and the other
rail's bumps are offset by half a pitch. Several M9 straps pass under each
pad, and the points where they do are the feed points. These are committed
as ``signoff/hda_top_a0.sources.toml`` and ``signoff/hda_top_b0.sources.toml``
(written by ``flow/top/sources.tcl``), and the chip's bumps must stand over
them. The bump plan is fixed for both revisions.

The static drop limit of 3% per rail is shared between the levels, since
their drops add. The shares and the last measured figures are listed in the
table below (implementation specification, section Power).

=========  ======  ========================  ==============================
Level      Share   Last measured             Run
=========  ======  ========================  ==============================
Slice      1%      VDD 0.79%, VSS 0.87%      R47
A0 top     2%      VDD 1.85%, VSS 1.89%      R47
B0 top     2%      VDD 1.86%, VSS 1.88%      R47
=========  ======  ========================  ==============================

The drop is measured by sign-off at the workload, from the feed points
taken as ideal sources, so every drop in the package and the bumps belongs
to the chip. At this bump plan
the 2% share holds to about 2.4 W/mm2, which gives the budget of 300 mW at
the SS workload for either revision, with at most 66 mW per slice and 36 mW
at the top.

Pin map
=======

The signal pins are grouped by interface on the four edges, as listed in
the table below.

=====  =====  ==============================================  ===========================
Edge   Layer  Ports                                           B0 against A0
=====  =====  ==============================================  ===========================
West   M4     ``fill0_*``, ``fill1_*``                        Same coordinates
South  M7     ``gw_*``, ``s_axil_*``, clocks, resets, scan    Same coordinates
East   M4     ``rq_*``                                        Same coordinates
North  M7     ``hr_*``                                        Same order and x offsets
=====  =====  ==============================================  ===========================

The groups of pins on each edge, with their counts, layer and span along
the edge, are listed for both revisions in doc/pin_map.rst. That file is
generated by ``make pin-map`` (``doc/tools/pin_map.py``) from the routed DEF
of each revision, and was last generated from the layouts of run R46,
whose pins are those of the release run R47. The west and east pins moved
by half a row from R44, when the band lost one row to B0's strip. ``make pin-map-bad`` shows the script refusing a die with
one pin off every edge.

Views
=====

``make handoff`` writes the views of each level into its own folder of
``build/handoff``, which is ``slice`` for ``hda_slice``, and ``a0`` and
``b0`` for the two revisions of ``hda_top``. The views are taken from the
routed databases as they stand in ``build/flow``, and a missing database is
built first. Each timing session loads the Liberty of one corner only, so
that no view or report mixes corners. The files of one level are listed in
the table below, where ``CELL`` stands for the level's cell name.

=============================  ===============================================================
File                           Content
=============================  ===============================================================
``CELL.gds``                   Merged layout with the slices and kit cells, and the SRAMs as
                               empty cells
``CELL.v``                     Final netlist without supply connections
``CELL.pg.v``                  Final netlist with ``VDD`` and ``VSS`` connections
``CELL.spef``                  Extracted parasitics, valid at SS, TT and FF
``CELL.lef``                   Abstract with the pins on their layers and one obstruction
                               per layer
``CELL_SS.lib`` (TT, FF)       Timing view of one corner
``CELL.func.sdc``, ``.shift``  Constraints of each mode
``reports/timing_*``           Setup and hold paths and summaries, both modes, SS and FF
``reports/ir_VDD.rpt`` (VSS)   Static drop of each rail, with the voltage of every cell pin
                               in ``ir_*.csv``
``MANIFEST.json``              Commit, clean or not, the database and step behind each file,
                               its SHA-256, and the figures that are estimates
=============================  ===============================================================

The kit has one set of extraction rules, so one SPEF serves every corner,
and the manifest names it for each. A top's SPEF and netlists stop at the
slice pins, so flat timing reads the slice's netlist and SPEF once for each
of the four copies.

The slice abstract is the one that the top's flow reads, and it keeps M6
open over the slice except for the slice's own straps and wires. The
abstract of a top closes every layer from M1 to M9 over the whole die, so
that nothing of the chip is routed over the block, and carries
``SYMMETRY X Y``.

The timing views are written from the functional constraints without the
port driving cell and without the case analysis on the scan controls, so
one view carries both the functional and the scan arcs. The source
constraints set the port delays against the register nearest the mean
clock arrival, which is found as the constraints are read. The hand-off SDC
files name that register as found at SS, and can be read by any timer.

The timing reports are the router's timer on the extracted parasitics, with
the slices timed by their timing views. The static drop in the views takes
each SRAM at its stated power, each slice at the power of its own hand-off
run and every other cell at the timer's default activity, which is well
above the workload's. These figures are estimates, and sign-off's figures
at the workload (section 5 and the README) are the ones that are judged.

``make handoff-check`` reads the views as the chip will. For each level and
corner the abstract and the timing view are linked into a wrapper that
instantiates the block, and a timing report is written to
``build/handoff/checks``. The netlists' ports must equal the abstract's
pins in name and direction. In the GDS every structure name must be unique,
every kit cell must equal the kit's own, every cell of the slice must equal
the slice's GDS, and no cell of a top may take the name of a slice cell.
``make handoff-check-bad`` shows each check failing on a damaged copy of
A0's views.

Open items and estimates
========================

The slice is signed off; the tops are not. For the live list of misses,
with their figures and causes, see signoff/pending and README. The items
below concern the integration.

- Every timing figure that touches an SRAM rests on the kit's typical-only
  SRAM views (218 ps clock-to-output), which sign-off derates by 10%, and
  is an estimate.
- Sign-off's power figure adds each SRAM's stated power to the fake SRAM
  model's own Liberty power, so its block figure (540.4 mW for A0, R47) is
  above the 300 mW budget. With each SRAM at its stated power the block
  takes 222.0 mW in A0 and 221.8 mW in B0 (``make power-budget``, R47).
  Both figures are estimates.
- Setup and hold pass at both tops in R47 (A0 +4.7 ps and +1.5 ps, B0
  +4.2 ps and +1.1 ps). The window of ``rq_tready`` is narrow: the chip
  should drive it with the budget of section 3 and no more.
- Neither level's SPEF holds the coupling between the top's wires over the
  slices and the slices' own wires. Extracted together once (run R45), it
  costs paths within 5% of failing up to 6.5 ps of setup at SS and the
  slices' paths up to 3 ps of hold at FF, which the tops' slack does not
  cover.
- The deck DRC of the tops reports M4 width markers inside the slices'
  register files, where sign-off reads the SRAMs of the slice GDS without
  their pins. The slice's own run passes the deck over the same vias.
- The hand-off views were built and checked on the layouts of the release
  run R47 (``make handoff`` and ``make handoff-check`` pass there;
  ``make handoff-check-bad`` passed on the layouts of run R46). Sign-off has not been run on the views. The tops' abstracts were
  read only by a timer, never by a router, and close M9 over the whole die,
  supply pins included. The FF timing sessions choose their own reference
  register, which may differ from the one named in the SDC
  (runs/r17_handoff_views.rst).
