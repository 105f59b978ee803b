====================
Design review record
====================

.. sectnum::

The implementation plan was reviewed against the requirements before design
work began, by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. A second review of the plan found
four more cases (R2-1 to R2-4), and a review of the clock distribution
plan, made from the requirements and the plan alone, five more (R3-1 to
R3-5). A review of the changed fill-ready rule and of AXI4-Lite transactions
across a core reset, made the same way, found eight (R4-1 to R4-8). Each
finding is listed with its failing case,
its severity, the fix taken or the reason for none, and the test or run that
covers it. Bench runs are named by their ``+test`` argument in tb/hda_tb.sv.

Findings
========

The findings and their dispositions are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Fills on underlyings 0, 4, 8, 0 in consecutive slots of slice 0. The
       second fill on 0 reads the accumulator at edge 3, before the first
       one's write at edge 7, and no later stage holds underlying 0, so the
       first quantity is lost. With three fills between them the read meets
       the write on one edge and returns X. The last-reported banks have the
       same fault.
     - Serious
     - Each fill's operand is replaced from every in-flight sum, stage by
       stage, and the loop keeps one 2:1 multiplexer. The hedge monitor
       forwards the same way.
     - Bench ``test=forwarding``: fills on one underlying at distances 1 to 6
       slots, interleaved with others, with threshold 0 so that every net
       position is reported.
   * - DR-2
     - Fill A at index 40 and fill C at index 48 of one underlying, two slots
       apart. C reads banks 0 and 1 at row 1 half 1 on the edge at which A
       writes row 1 half 0. The windows do not overlap, nothing is forwarded,
       and C writes back X.
     - Serious
     - Rows are read, decayed and written whole, and forwarding matches bank
       and row.
     - Bench ``test=forwarding``: fills 4 to 16 indices apart on one
       underlying in consecutive slots.
   * - DR-3
     - An intensity scrub that reads a row before a fill's write clears the
       fill's bump one slot later, and under fills every cycle the scrub
       needs forced empty slots.
     - Serious
     - No scrub. Two period flags per row in flip-flops make a row older than
       one period read as zero.
     - Bench ``test=epochs``: a short epoch length across several 128-epoch
       periods with fills on one underlying every cycle.
   * - DR-4
     - SRAM contents are undefined after reset, so the first fill reads X and
       ``hr_tvalid``, the credits and ``fill*_tready`` go unknown.
     - Serious
     - A 256-cycle clear walk after each core reset with every port held not
       ready, a fill-enable bit, and intensity flags reset to zero.
     - Bench ``test=resets`` (an access in the first cycle each port opens,
       after each reset) and the four-state simulation after reset.
   * - DR-5
     - With ``rst_n`` low and ``s_axil_aresetn`` high, a parameter write was
       accepted although the logic that performs it was in reset.
     - Serious
     - The AXI4-Lite readies stay low while either domain is in reset.
     - Bench ``test=resets``: a core reset alone in mid-traffic with
       AXI4-Lite writes and reads during and right after it.
   * - DR-6
     - An outside divider lags by 35 to 90 ps across corners, so hold repair
       against ideal aligned clocks leaves failing paths between ``clk`` and
       ``axil_clk``.
     - Serious
     - A 50 ps phase tolerance at the pins, modelled as a source latency
       range on ``axil_clk``.
     - Sign-off hold at FF and SS on every path between the two clocks, and
       flat timing across the hierarchy. Sign-off's timer counts the range in
       full on paths timed against a reference pin, and the routed repair
       times the outputs the same way (runs/r12_ports_and_shift.rst).
   * - DR-7
     - SRAM power alone reads 1.6% of drop at the top with one feed point per
       bump, and 2.4% with the flip-flops' clock power.
     - Serious
     - M9 straps under each 16 um pad with a source at each crossing, and a
       power budget (revised by R2-4).
     - The first power and IR runs at every level, against the budget. The
       tops' drop is read from the feed points under the bumps
       (``signoff/hda_top_*.sources.toml``, checked against the floorplan by
       ``make top-sources-check``).
   * - DR-8
     - Ready driving the enables of a 145-bit output register and a 145-bit
       skid register takes about 243 ps in LVT with derate, against 205 ps.
     - Serious
     - A two-entry output buffer in which ready updates only a read pointer
       and two valid bits.
     - Placed and signed-off timing of the paths from ``rq_tready`` at SS.
       Bench ``test=backpressure`` toggles ``rq_tready`` every cycle.
   * - DR-9
     - Sized with 20% growth already added, the slice started at about 56%
       utilization.
     - Minor
     - The slice is sized from the synthesized cells with scan flip-flops,
       taps and macros at 62%.
     - The floorplan script's utilization at placement, held by the
       floorplan check in CI.
   * - DR-10
     - The parameter SRAM has no write mask, so a 32-bit write would
       overwrite the other half of the word.
     - Minor
     - A staging register for the low half, committed by the high-half write.
     - Bench ``test=params``: halves written apart, with fills between them.
   * - DR-11
     - At W = 12 a window aligned to 6 splits lane group 0 across two banks,
       and at the ladder end a fill at 126 got a window without its own
       series.
     - Minor
     - Windows align to one Greeks word at every W.
     - Bench ``test=ladder_ends`` at both ends of a ladder, and the model at
       W = 8, 12 and 16.
   * - DR-12
     - Sign-off allows 1.5 times the locked cell count, so the size check
       passes up to three times the plan.
     - Minor
     - None. The ceilings are wide because synthesis settings alone move the
       count by half. The floorplan is held by the utilization check and the
       sizing parameter.
     - The floorplan check in CI.
   * - R2-1
     - Both resets end and the clear walk starts. Software writes underlying
       127's parameters at once, they commit at about cycle 40, and the walk
       reaches row 127 at cycle 127 and zeroes them. Software had a normal
       write response.
     - Serious
     - The AXI4-Lite readies stay low until the clear walk has ended, as for
       the fill and Greeks ports.
     - Bench ``test=resets``: parameter writes issued in the first cycles
       after reset, checked after the walk.
   * - R2-2
     - A fill bumps a row in the last cycle of epoch 127 and its write lands
       in epoch 128. The flag then lasts through epoch 383, and a read in
       epoch 383 computes an 8-bit age of (383 - 127) mod 256 = 0, so the old
       intensity returns undecayed.
     - Serious
     - The epoch counter and the stamp are nine bits. The row has room, as it
       uses 57 of its 64 bits.
     - Bench ``test=epochs``: the row written at the end of epoch 127 and read
       in epoch 383.
   * - R2-3
     - Only ``rst_n`` is pulsed while the block runs. The walk zeroes every
       parameter and Greeks word, but fill-enable lives in the AXI4-Lite
       domain and stays set, so fills resume against zero parameters without
       software.
     - Serious
     - A core reset also clears ``CTRL.FILL_EN``, which stays clear until
       software sets it again.
     - Bench ``test=resets``: a core-only reset, then fills held off until
       ``CTRL.FILL_EN`` is written.
   * - R2-4
     - The 320 mW budget was derived from the A0 area. B0 is 0.125 mm2 and
       allows only about 300 mW at 2.4 W/mm2, and a slice sharing the logic
       power by cell count draws about 2.67 W/mm2, over its share. The slice
       layout and bump plan are frozen for B0.
     - Serious
     - A budget of 300 mW for both revisions, at most 66 mW per slice and
       36 mW at the top, and the slice's workload power checked against its
       share before its layout is frozen.
     - The power runs at each level, against these shares.
   * - R3-1
     - The slice rows of the latency budget add to 405 ps, not 390 ps, so the
       top's 365 ps needs 40 ps at its head. In 25 ps steps it lands 15 ps
       before the slice registers or 10 ps after them. At 15 ps a
       top-to-slice hold check keeps 4 ps of the top's derated
       clock-to-output before the hold time. The trunk is about 159 um, not
       140 um.
     - Moderate
     - The plan's sums and trunk length are corrected. The balance stays in
       25 ps steps: after routing, the top's registers arrive at 410 ps (A0)
       and 404 ps (B0) and the slice registers at 396 ps and 394 ps (slice
       pin plus the slice's mean insertion), all at SS.
     - Run R37: clock arrivals by the router's extraction, and sign-off's
       hold checks at SS and FF in both modes.
   * - R3-2
     - ``clk`` and ``axil_clk`` share no clock path below the pins. A bit
       passed between the register block and the core sees the 50 ps
       source tolerance, the 30 ps balance, the derates of both trees and
       the uncertainty, about 128 ps, and needs about 70 ps of hold delay.
       The plan counted none of these buffers.
     - Moderate
     - Not taken: clocking the register block from ``clk`` would change the
       frozen RTL and the AXI4-Lite clocking of the interface. Hold repair
       pads these paths, and the plan's cost now counts them.
     - Run R37: sign-off's hold checks at SS and FF in both modes.
   * - R3-3
     - In ``shift`` a top chain stitched by location steps between core and
       AXI4-Lite registers, which share only the scan clock's pin and
       trunk. Such a step sees about 73 ps of skew and derate against about
       57 ps of clock-to-output, and fails hold by about 16 ps.
     - Minor
     - The shift-mode repair stage pads these steps on the routed top. The
       chains are not reordered.
     - Run R37: sign-off's hold check in shift mode.
   * - R3-4
     - The band tree matches wire lengths down to its 16 taps, but the taps'
       loads differ (the requote queues at the east end take many copies),
       a gate split into 20, 20 and 5 registers clocks its small copy early,
       and an SRAM buffer with one pin is faster than a full copy. Nothing
       balances these stages, and the ``rq_tready`` registers sit at the
       east end.
     - Moderate
     - Partly taken. The ``rq_tready`` registers are moved to leaves of
       their own at the mean arrival. Copies sized to their clusters were
       tried in the slice and did not narrow its spread (51 ps against
       44 ps), so the copies keep one size. Balancing by load below the taps
       is not done and is listed as open.
     - Run R37: clock spread per level and sign-off's port skew check.
   * - R3-5
     - The window's growth of 0.26 ps a picosecond rested on a 6.5% share
       a side that the plan did not derive, and on a 13% that reads as the
       sum of both checks.
     - Minor
     - The plan now states the measured early-to-late difference (13% of
       the mean for each check, run R34d) and that the window is bounded by
       one setup and one hold check.
     - Run R37: the ``rq_tready`` window measured on the new trees.
   * - R4-1
     - The fill-ready rule did not say what it counts. Read as queue entries
       alone, 8 fills reach a 4-entry queue behind a Greeks stream. Read as
       registered state plus two assumed arrivals, without the issue taken
       off, the inputs run at 1.33 fills per cycle.
     - Major
     - The plan now gives the sum that the dispatch tests: the queue's
       entries after the coming edge (entries, plus the ingress registers'
       fills for the slice, less the fill issued) plus the fills that the
       present readies may admit, at most 2 in every slice.
     - Bench run ``fill_rate`` (2000 fills per 1000 cycles after each
       stall, 500 and 500 on one slice) and every run's queue checks.
   * - R4-2
     - After a stall the inputs reopen once every queue is down to two,
       while a fill is still held, so "the held fills are issued before the
       inputs open again" was false.
     - Minor
     - The plan and the interface now say that the inputs stay closed until
       every queue is down to two.
     - Bench run ``fill_rate``.
   * - R4-3
     - A fill waits in its queue behind a Greeks stream while a PARAM_HI
       commit to its underlying completes. The plan did not say which word
       it takes.
     - Minor
     - The plan now says that each fill reads its own input's table copy in
       the cycle after it is accepted and keeps the word in its queue entry,
       so the commit does not reach it. The entries' word storage is in the
       synthesized cell count.
     - Bench run ``params``.
   * - R4-4
     - The epoch counter restarts at the FILL_EN write, cycle 0 is the
       readies' first rise, and EPOCH_LEN was "sampled at the restart". A
       write of EPOCH_LEN between the two left L open.
     - Minor
     - The interface now takes L as EPOCH_LEN stands in the cycle before
       cycle 0, which is what the counter does.
     - Bench run ``epochs``.
   * - R4-5
     - A PARAM_HI write made during the reset or the walk had three stated
       outcomes (taken, free, zero), and the plan said that no parameter
       write could be erased by the walk.
     - Moderate
     - The interface now names the transfer of the second half as the point
       at which a write is made, leaves a write made during the reset or
       walk free, and says that its commit is erased by the walk. The plan
       says that such a commit is lost, since the walk holds the tables'
       write port.
     - Bench runs ``axil_core_reset`` and ``resets``.
   * - R4-6
     - A CTRL write that sets FILL_EN has its address taken before the reset
       and its data after the walk. The documents allowed both outcomes.
     - Moderate
     - The interface now says that a write whose second half is taken after
       the walk takes effect, FILL_EN included.
     - Bench run ``axil_core_reset`` (writes completed after the walk take
       effect).
   * - R4-7
     - BVALID and RVALID stay high for two or three AXI4-Lite edges into an
       AXI4-Lite reset, where the AXI protocol asks for them low during
       reset.
     - Minor
     - Not changed: the reset is synchronized before it acts, and the
       interface states when the port closes after the reset falls. A
       master reset with the port ignores both.
     - Bench run ``resets`` (AXI4-Lite reset in mid-traffic).
   * - R4-8
     - STATUS.CLEARING can read 1 only for a read taken in the few cycles
       after ``rst_n`` falls, because the port is closed during the walk.
     - Minor
     - Not changed. The interface now states it.
     - Not covered by a bench run.

Cases that held
===============

The review also worked the following cases through the plan and found them
sound: the 12-edge latency, two fills in one cycle, fills on one underlying
in adjacent slots, the address and bank mappings at W = 16, the lane wiring
and packer rotation, a Greeks write meeting a fill, the requote merge with
ready high and low, credits with both ready inputs held low, every fill
crossing a hedge threshold, accumulator saturation, shift mode entry and
exit, the B0 fit, port pin counts, the SRAM read paths, the delay of the
accumulate loop, and the locked names and keys.

The B0 fit held in the plan's terms, but the plan counted the band's whole
area against the synthesized cells. Placed and repaired, B0 filled 95.6% of
its band rows (run R21), so the floorplan now sizes the band over its rows
with the growth through placement, and the tops were enlarged (doc/plan.rst,
outline and RTL freeze). The floorplan check holds each placed top at 70%
of its rows and memories or less.
