=================
Integration notes
=================

.. sectnum::

Cofferdam-HDA is delivered as a hardened top level (``hda_top``) in two
revisions, A0 and B0, each containing four placed copies of one hardened
slice (``hda_slice``). This note lists what the chip integration must provide
and what it receives. Port functions, formats and registers are given in
doc/interface.rst, and the floorplan and budgets in doc/plan.rst.

Clocks and resets
=================

The integration must provide the clocks and resets below.

================  ===================================================================
Port              Requirement at the pins
================  ===================================================================
``clk``           640 ps, the core clock
``s_axil_aclk``   ``clk`` divided by two, each rising edge within 50 ps of the
                  coincident ``clk`` rising edge at every corner
``scan_clk``      10 ns, used only with ``scan_mode`` at 1
``rst_n``         Low for at least 16 ``clk`` cycles with both clocks running
``s_axil_aresetn``  Low for at least 8 ``s_axil_aclk`` cycles with both clocks running
================  ===================================================================

Both resets are synchronized inside, so either may be asserted and released
at any time. The 50 ps tolerance is part of the block's timing: the block's
sign-off covers a source latency of -50 to +50 ps on ``s_axil_aclk``. An
outside divider lags its input by 35 to 90 ps across corners, so the divided
clock must be balanced against ``clk`` by the chip's clock tree.

Software bring-up
=================

After power-up, or after any core reset, software brings the block up in the
order below.

1. Release both resets. The block runs its clear walk, and no port accepts
   until it has ended (256 core cycles).
2. Wait for the AXI4-Lite port to accept, and check that ``STATUS.CLEARING``
   reads 0.
3. Write ``EPOCH_LEN`` and ``CTRL.BUMP``.
4. Write each underlying's parameter word, low half first (``PARAM_LO``), then
   high half (``PARAM_HI``), which commits it.
5. Let the pricing engine load the Greeks words.
6. Set ``CTRL.FILL_EN``. The fill ports open, and the epoch counter starts.

A core reset alone clears ``CTRL.FILL_EN``, every SRAM and every counter, so
the whole sequence must be run again after it. An AXI4-Lite reset alone
clears the registers and ``CTRL.FILL_EN`` but keeps the tables, so steps 3 and
6 suffice.

Physical interface
==================

Pins lie on the edges given in doc/interface.rst. West, east and south pins
have the same coordinates in A0 and B0. North pins keep their order and x
offsets, on the north edge of each revision's die. Signals route on M1 to M7,
and M8 and M9 carry the power mesh, which is fed from the package bumps
(16 um pads, one rail every 50 um, the other rail offset by half a pitch).
The static drop budget is 2% at the top and 1% inside each slice.

Deliverables
============

For each revision the hand-off holds the views below.

=========  ======================================================
View       Content
=========  ======================================================
GDS        Merged layout with the slices and SRAM abstracts
Netlist    Final Verilog netlist, top and slice
SPEF       Extracted parasitics at each corner
LEF        Abstract of the top level
Liberty    Timing views at the slow, typical and fast corners
SDC        Constraints of each mode
Reports    Timing at every corner and mode, IR drop
=========  ======================================================

The two revisions are compared by ``make revisions-compare`` on their final
DEF and GDS. It fails unless B0's outline, pins and slice placements follow
A0 as stated above, and the slice cell in both GDS files and the slice
abstract that both were merged with are the slice's own.

Views
=====

``make handoff`` writes the views of each level into its own folder of
``build/handoff``: ``slice`` for ``hda_slice``, and ``a0`` and ``b0`` for the
two revisions of ``hda_top``. They are taken from the routed databases as
they stand in ``build/flow``, and a missing database is built first. Each
timing session loads the Liberty of one corner only, so that no view or
report mixes corners. The files of one level are listed in the table below,
with ``CELL`` standing for the level's cell name.

=============================  ===============================================================
File                           Content
=============================  ===============================================================
``CELL.gds``                   Merged layout, the slices and kit cells included, with the
                               SRAMs as empty cells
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
``MANIFEST.json``              Commit, clean or not, the database and step behind each
                               file, its SHA-256, and the figures that are estimates
=============================  ===============================================================

The kit has one set of extraction rules, so one SPEF serves every corner
and the manifest names it for each. Two more copies would add about
200 MB to each top and suggest a corner dependence that the extraction
does not have. A top's SPEF and netlists stop at the slices' pins, so flat
timing reads the slice's netlist and SPEF once for each of the four copies
(``u_slice0`` to ``u_slice3``).

The abstract of the slice is the one that the top's flow reads, which
keeps M6 open over the slice except for its own straps and wires. The
abstract of a top closes every layer from M1 to M9 over the whole die, so
that nothing of the chip is routed over the block. It carries
``SYMMETRY X Y``.

The timing views are written from the functional constraints without the
port driving cell and without the case analysis on the scan controls, so
one view carries the functional and the scan arcs. The source constraints
set the port delays against the register nearest the mean clock arrival,
which a helper of the sign-off tools finds as the constraints are read. The
hand-off SDC files name that register, as found at SS, and read in any
timer without the helper.

The timing reports are the router's timer on the extracted parasitics, with
the slices timed by their timing views. Sign-off times the same layouts
with its own tools, and its figures stand in the README. Every timing figure
rests on the typical-only SRAM views, derated by 10%, and is an estimate.
The static drop takes each SRAM at its stated power, each slice at the
power of its own hand-off run, and every other cell at the timer's default
switching activity, which is well above the workload's. The drop figures
are therefore estimates, and sign-off's drop at the workload is the one
that is judged.

``make handoff-check`` reads the views as the chip integration will. For
each level and corner the abstract and the timing view are linked into a
wrapper that instantiates the block, and a timing report is written to
``build/handoff/checks``. The netlists' ports must equal the abstract's
pins in name and direction. In the GDS every structure name must be unique,
every kit cell must equal the kit's own, every cell of the slice must equal
the slice's GDS, and no cell of a top may take the name of a slice cell.
``make handoff-check-bad`` shows each check failing on a damaged copy of
A0's views.
