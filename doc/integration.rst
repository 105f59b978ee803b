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
