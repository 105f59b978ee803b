=====================================
Cofferdam-HDA interface specification
=====================================

.. sectnum::

Cofferdam-HDA accepts option fills on two AXI4-Stream inputs, keeps the net
delta and net gamma of 128 underlyings, and sends the quote engine one 64-bit
requote request for every fill. Net positions that move by at least a
per-underlying threshold since they were last reported are sent to the hedger.
This document gives everything that is seen at the ports and registers of the
top level (``hda_top``) and of the slice partition (``hda_slice``). All
numbers are decimal unless prefixed with ``0x``. Bit 0 is the least
significant bit. Signed fields are two's complement.

Clocks and resets
=================

The block has three clocks and two resets, listed in the table below.

======================  ==========  ========  =============================================
Port                    SDC clock   Period    Use
======================  ==========  ========  =============================================
``clk``                 ``clk``     640 ps    Core logic, every stream port, the Greeks port
``s_axil_aclk``         axil_clk    1280 ps   AXI4-Lite port and its registers
``scan_clk``            scan_clk    10 ns     Scan shift only
``rst_n``                                     Core reset, active low, asynchronous assertion
``s_axil_aresetn``                            AXI4-Lite reset, active low, asynchronous assertion
======================  ==========  ========  =============================================

``s_axil_aclk`` is ``clk`` divided by two outside the block. Each rising edge
of ``s_axil_aclk`` arrives at the pins within 50 ps of the coincident rising
edge of ``clk``, at every corner. The two clocks are therefore timed as one
synchronous system, and every path between them is a single-cycle path of the
faster clock.

Reset length and effect
-----------------------

Each reset must be held low for at least 16 cycles of ``clk`` (8 cycles of
``s_axil_aclk``), with both clocks running. This covers the two-stage
synchronizer of each domain, the flag that each domain keeps of the other's
reset and one complete AXI4-Lite handshake in either direction.

The effect of each reset is listed in the table below.

==========================  =====================================================  ================================================================
State                       ``rst_n`` low (core reset)                             ``s_axil_aresetn`` low (AXI4-Lite reset)
==========================  =====================================================  ================================================================
Core pipelines, queues      Emptied. Fills and requests in flight are lost.        Unaffected. Accepted fills complete.
SRAM contents               Cleared by the clear walk after the reset ends.        Unaffected.
Intensity                   All rows read as zero (row flags reset).               Unaffected.
Counters, sequence numbers  Reset to zero (FILLS, REQUOTES, REPORTS, GREEKS too).  Unaffected.
``STATUS.SATURATED``        Unaffected.                                            Cleared.
``CTRL.FILL_EN``            Cleared, also after a write that set it after          Cleared.
                            ``rst_n`` fell, and held clear until software sets
                            it again after the walk.
Other registers             Unaffected.                                            Reset to their reset values.
Parameter staging           Unaffected.                                            Cleared to zero.
AXI4-Lite port              Not ready until the clear walk has ended. A            Not ready, and an outstanding transaction is dropped.
                            transaction already taken is answered.
Fill and Greeks ports       Not ready until the clear walk has ended.              Fill ports not ready (FILL_EN is clear). Greeks port unaffected.
==========================  =====================================================  ================================================================

Every port is not ready from the 8th core cycle after ``rst_n`` falls at the
pin, and the AXI4-Lite port and the fill ports from the 12th core cycle after
``s_axil_aresetn`` falls. Fills accepted after ``rst_n`` falls are lost, and
no output is valid from the 8th core cycle after it falls.

An AXI4-Lite transaction whose address or data has been taken is completed
through a core reset and its clear walk. Its response may come during the
reset or the walk, or after the walk if the port must first take its other
half. A write whose second half (address or data) is taken after ``rst_n``
falls and before the walk has ended may or may not take effect, and a
parameter commit that it makes is erased by the walk. A write whose second
half is taken after the walk takes effect, ``CTRL.FILL_EN`` included. An AXI4-Lite reset drops a transaction
under way without a response, and a dropped write may or may not have taken
effect. Software must issue it again after the reset. A parameter commit is
atomic: after an AXI4-Lite reset alone, both parameter copies hold either the
old or the new word of an underlying, never a mix of them.

Clear walk
----------

No SRAM has a reset. When ``rst_n`` has ended, a clear walk writes zero to
every row of the Greeks banks, net-position accumulators, last-reported banks
and both parameter tables, all banks in parallel, in 256 core cycles. While
the walk runs, ``fill0_tready``, ``fill1_tready``, ``gw_ready`` and every
AXI4-Lite ready are held low. No port accepts a transfer earlier than 256 core
cycles after the synchronized core reset is released. ``STATUS.CLEARING``
reads 0 once the walk has ended. A read taken just before a core reset may be
answered during the reset or the walk and then return 1.

Ports
=====

Every stream port follows AXI4-Stream or valid/ready rules: a transfer takes
place on the rising edge of ``clk`` at which both valid and ready are high.
Ready may depend on the block's state only, never on the same cycle's valid.
Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and every output is loaded with
5 fF.

The top-level ports, grouped by die edge, are listed in the table below.

========  ================================  =====  =========  ===========================================
Edge      Port                              Dir    Clock      Budget (ps, from the mean clock arrival)
========  ================================  =====  =========  ===========================================
West      ``fill0_tvalid``                  in     clk        input 288
West      ``fill0_tready``                  out    clk        output 288
West      ``fill0_tdata[127:0]``            in     clk        input 288
West      ``fill1_tvalid``                  in     clk        input 288
West      ``fill1_tready``                  out    clk        output 288
West      ``fill1_tdata[127:0]``            in     clk        input 288
East      ``rq_tvalid``                     out    clk        output 416
East      ``rq_tready``                     in     clk        input 416
East      ``rq_tdata[127:0]``               out    clk        output 416
East      ``rq_tkeep[15:0]``                out    clk        output 416
South     ``gw_valid``                      in     clk        input 320
South     ``gw_ready``                      out    clk        output 320
South     ``gw_data[143:0]``                in     clk        input 320
South     ``s_axil_*``                      both   axil_clk   640 each way
South     ``clk``, ``s_axil_aclk``          in                clocks
South     ``rst_n``, ``s_axil_aresetn``     in                asynchronous resets
South     ``scan_clk``                      in                scan shift clock
South     ``scan_mode``, ``scan_en``        in                static in each mode
South     ``scan_in[9:0]``                  in     scan_clk   input 2000 (shift mode)
South     ``scan_out[9:0]``                 out    scan_clk   output 2000 (shift mode)
North     ``hr_tvalid``                     out    clk        output 256
North     ``hr_tready``                     in     clk        input 256
North     ``hr_tdata[127:0]``               out    clk        output 256
========  ================================  =====  =========  ===========================================

The budgets of ``fill*_tready``, ``hr_tready`` and the scan ports are the
project's own and are derived in the plan. Every output is driven by a
register, except the east outputs, which leave through a two-way multiplexer
selected by a register (see `Requote output`_).

The AXI4-Lite port has a 16-bit address and 32-bit data. It has the channels
below and no protection or cache signals.

=======  =========================================================================================
Channel  Signals
=======  =========================================================================================
AW       ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[15:0]``
W        ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
B        ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
AR       ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[15:0]``
R        ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
=======  =========================================================================================

Scan chains 0 and 1 run through the top-level logic. Chains 2k+2 and 2k+3
run through slice k. In functional mode ``scan_mode`` and ``scan_en`` are 0
and ``scan_out`` is 0. ``scan_clk`` is not used in functional mode.

Data formats
============

Fill
----

Each beat on ``fill0`` or ``fill1`` carries one fill in the fields below.
``tkeep``, ``tlast`` and ``tuser`` do not exist.

==========  ============  ======================================================================
Bits        Field         Meaning
==========  ============  ======================================================================
[13:7]      underlying    Underlying, 0 to 127
[6:0]       index         Series index within the underlying's ladder, adjacent strikes adjacent
[37:14]     quantity      Signed fill quantity in contracts, positive for a buy
[69:38]     price         Fill price, carried for the log and not used by the block
[101:70]    fill_id       Gateway's fill identifier, not used by the block
[127:102]   reserved      Ignored
==========  ============  ======================================================================

Greeks write
------------

Each transfer on ``gw_`` writes one Greeks word of four adjacent strikes.

==========  ===========  ========================================================
Bits        Field        Meaning
==========  ===========  ========================================================
[11:5]      underlying   Underlying, 0 to 127
[4:0]       word         Word within the ladder, holding indices 4*word to 4*word+3
[27:12]     delta0       Delta of index 4*word, signed, scaled by 2^15
[43:28]     gamma0       Gamma of index 4*word, signed, scaled by 2^15
[59:44]     delta1       Strike 4*word+1
[75:60]     gamma1
[91:76]     delta2       Strike 4*word+2
[107:92]    gamma2
[123:108]   delta3       Strike 4*word+3
[139:124]   gamma3
[143:140]   reserved     Ignored
==========  ===========  ========================================================

So strike k of the word has its delta at ``gw_data[12+32k +: 16]`` and its
gamma at ``gw_data[28+32k +: 16]``.

Requote request
---------------

Each fill produces exactly one 64-bit request, in the fields below.

=========  ===============  =====================================================================
Bits       Field            Meaning
=========  ===============  =====================================================================
[6:0]      underlying       Underlying of the fill
[13:7]     first            Index of the window's first series, a multiple of 4
[45:14]    actions          Two bits per window position p at [14+2p +: 2], for series first+p
[53:46]    max_width        Largest width multiplier in the window, unsigned
[63:54]    sequence         Fill sequence number (see `Sequence numbers`_)
=========  ===============  =====================================================================

The action codes are 0 (hold), 1 (widen) and 2 (pull). Code 3 is never sent.
With a window of W series, positions W to 15 hold 0.

Requote beat
------------

Each beat on ``rq_`` carries one or two requests. ``rq_tdata[63:0]`` holds the
first and ``rq_tdata[127:64]`` the second. ``rq_tkeep`` is ``0x00FF`` for one
request and ``0xFFFF`` for two. Unused bytes are zero.

Hedge report
------------

Each beat on ``hr_`` carries one report in the fields below.

==========  ===============  ==============================================================
Bits        Field            Meaning
==========  ===============  ==============================================================
[6:0]       underlying       Underlying
[52:7]      net_delta        Net delta after the fill, signed 46 bits, scaled by 2^15
[98:53]     net_gamma        Net gamma after the fill, signed 46 bits, scaled by 2^15
[99]        delta_sat        The fill's delta sum was saturated
[100]       gamma_sat        The fill's gamma sum was saturated
[116:101]   sequence         Report sequence number, 0 after a core reset, +1 per report
[127:117]   reserved         Zero
==========  ===============  ==============================================================

Parameter word
--------------

Each underlying has one 64-bit parameter word, in the fields below. After the
clear walk every word is zero.

==========  ==============  ===========================================================
Bits        Field           Meaning
==========  ==============  ===========================================================
[23:0]      threshold       Report threshold in contracts of delta, unsigned
[31:24]     base_width      Base width multiplier
[39:32]     heat_gain       Gain on intensity times absolute gamma
[47:40]     tilt_gain       Gain on absolute delta where it adds to the net delta
[55:48]     widen_level     Width multiplier at which a strike is widened
[63:56]     pull_level      Width multiplier at which a strike is pulled
==========  ==============  ===========================================================

Function
========

This section defines the result of every fill, independent of timing. The
reference model implements it.

Window
------

The window has W series, where W is the sizing parameter (16, 12 or 8). For a
fill at index x, the window's first word is

    f = 0 if x < W/2 - 2, else min((x - W/2 + 2) div 4, 32 - W/4)

and its first series is 4f. The window holds series 4f to 4f+W-1, always
including x.

Position and intensity
----------------------

Let q be the fill's quantity, and d and g the delta and gamma of the fill's
own series, as last written by the Greeks port (zero after the clear walk).
The net delta D and net gamma G of the underlying become

    D = sat(D + q * d),   G = sat(G + q * g)

where sat clips to the signed 46-bit range [-2^45, 2^45-1]. The report flags
``delta_sat`` and ``gamma_sat`` are 1 when the clip changed the sum.
``STATUS.SATURATED`` is set by every fill whose sum was clipped, reported or not.

Each series has a 6-bit intensity v. A fill that is accepted in epoch e
first decays every series s of its window to

    v(s) = v(s) >> min(e - e(s), 6)

where e(s) is the epoch of the last fill whose window held s (v(s) is 0 if
there was none since the core reset), and then adds ``CTRL.BUMP`` as it
stands in the cycle in which the fill is issued to its slice, saturating at
63. The epochs are counted without wrap in this definition.
Because a right shift by a then by b equals a shift by a+b, decaying a
whole intensity row when any of it is touched gives the same values.

Epochs
------

The epoch counter restarts when ``CTRL.FILL_EN`` is set for the first time
after a core reset. The cycle in which ``fill0_tready`` and ``fill1_tready``
first read 1 after that (every queue is empty, so they rise together) is
cycle 0 of epoch 0. The epoch then advances by one every L core cycles, where
L is ``EPOCH_LEN`` as it stands in the cycle before cycle 0 (0 is taken as 1), so cycle k lies
in epoch k div L. The counter keeps running until the next core reset,
whatever ``CTRL.FILL_EN`` does later, so intensity decays in real time while
fills are disabled. A write to ``EPOCH_LEN`` therefore takes effect at the
first enable after the next core reset. A fill's epoch is the epoch of the
cycle in which the dispatch issues it to its slice. A fill that is accepted
in cycle n and meets no contention (no fill accepted earlier, and no Greeks
write accepted earlier or in the same cycle, waiting for its slice, and room
for its results) is issued in cycle n+1. The counter
keeps nine bits inside the block, and the row flags described in the plan
make a row that was last written 128 or more epochs ago read as zero, which
equals the decayed value, so the wrap of the counter is never seen.

Width multipliers and actions
-----------------------------

For every window series s, with delta d(s), gamma g(s) and intensity v(s)
after the fill, and with the parameter word of the fill's underlying::

    heat(s)  = |g(s)| * v(s)
    tilt(s)  = |d(s)| if d(s) and D are both non-zero and of one sign, else 0
    m(s)     = min(255, base_width + ((heat(s) * heat_gain) >> 16) + ((tilt(s) * tilt_gain) >> 12))
    act(s)   = 2 if m(s) >= pull_level, else 1 if m(s) >= widen_level, else 0

D is the net delta after this fill. ``max_width`` is the largest m(s) of the
window.

Hedge reports
-------------

Let R be the last reported net delta of the fill's underlying (zero after the
clear walk). After each fill, if ``|D - R| >= threshold * 2^15``, the block sends a
report of the underlying with D and G, and R becomes D. The comparison is
exact, on 47 bits. A threshold of 0 reports every fill.

Sequence numbers
----------------

Fills are numbered in the order of acceptance from 0 after a core reset,
modulo 1024. Of two fills accepted in one cycle, ``fill0``'s comes first. The
request carries its fill's number. Reports are numbered separately, in the
order in which they leave, modulo 65536.

Ordering and contention
=======================

The table below gives the outcome wherever two requests meet on one address
or resource.

==================================================  =====================================================================================
Case                                                Outcome
==================================================  =====================================================================================
Two fills on one underlying in one cycle            ``fill0``'s fill is applied first. Both go to one slice in that order.
Fills on one underlying in consecutive cycles       Each sees every earlier fill's position and intensity. No stall.
Overlapping windows                                 Each fill decays and bumps after the earlier fills, in acceptance order.
Greeks write and fill on one word                   The fill sees the write if the write was accepted in an earlier cycle than the fill.
                                                    A write accepted in the same or a later cycle may still overtake the fill while the
                                                    fill waits for its slice, so the order is then free.
Parameter commit and fill                           A fill accepted on a later edge than the write response (B) of the high-half write
                                                    sees the new word; one accepted before that write's W transfer sees the old word; in
                                                    between the order is free. Both copies always agree.
Two AXI4-Lite writes to one register                Applied in the order of their responses. Only one write is outstanding.
AXI4-Lite read and write to one register together   The read returns the value before or after the write; the order is free.
Requests from different slices                      Order is free. Requests of one underlying leave in sequence order.
Reports                                             Reports of one underlying leave in fill order. Across underlyings the order is free.
==================================================  =====================================================================================

Flow control
============

``fill0_tready`` and ``fill1_tready`` are high when ``CTRL.FILL_EN`` is set,
no reset or clear walk is active, and every slice's fill queue can take one
fill from each input on the next two edges. Both readies rise and fall
together. The block sustains two fills per cycle when the two inputs go to
different slices, both output ports are ready and at most one report per
cycle falls due, and one fill per cycle per slice. After a stall both inputs
stay closed until every slice's queue holds at most two fills, so a backlog
drains and neither input is held off while the other keeps sending. Inputs
that feed one slice share its rate. Each parameter commit closes both fill
inputs for one cycle. ``gw_ready`` is high when no reset or clear walk is
active and the Greeks queue has room. Greeks writes need no result credit,
so ``gw_ready`` stays high while the outputs stall. Greeks writes are issued
to a slice ahead of waiting fills. A stream of Greeks writes to one slice
holds that slice's fills for its whole length and can close both fill
inputs.

Requote output
--------------

The east port has a two-entry output buffer. ``rq_tready`` updates only the
buffer's read pointer and two valid bits. ``rq_tdata``, ``rq_tkeep`` and
``rq_tvalid`` come from the buffer entry that the registered read pointer
selects.

Latency
-------

An uncontended fill is transferred on ``rq_`` exactly 12 cycles after it is
accepted: if it is accepted on edge 0, its request is transferred on edge 12
with ``rq_tready`` held high. The specification's limit is 14.

Registers
=========

The registers are listed below. Offsets are byte addresses. Every access is a
full 32-bit word; ``s_axil_wstrb`` selects the bytes written. Unlisted
addresses and reserved bits read as zero and ignore writes. The fill ports
close within 4 core cycles after the response to a write that clears
``CTRL.FILL_EN``. Every response is OKAY (0).

=============  ===============  ======  ===========  ==============================================================
Offset         Name             Access  Reset        Fields
=============  ===============  ======  ===========  ==============================================================
0x0000         ID               RO      0x48444131   Block identifier
0x0004         CTRL             RW      0x00000000   [0] FILL_EN, [13:8] BUMP (intensity added per fill)
0x0008         EPOCH_LEN        RW      0x00000400   [15:0] core cycles per epoch
0x000C         STATUS           RO/W1C  0x00000000   [0] CLEARING, [1] FILL_ACTIVE, [2] SATURATED (W1C)
0x0010         FILLS            RO      0            Fills accepted since the core reset
0x0014         REQUOTES         RO      0            Requests transferred on ``rq_``
0x0018         REPORTS          RO      0            Reports transferred on ``hr_``
0x001C         GREEKS           RO      0            Greeks writes accepted
0x0400+8u      PARAM_LO(u)      WO      0            Low half of underlying u's parameter word, staged
0x0404+8u      PARAM_HI(u)      WO      0            High half; commits the staged 64 bits to underlying u
=============  ===============  ======  ===========  ==============================================================

The parameter tables are written through a single 64-bit staging register. A
PARAM_LO write of any underlying loads the staging register's low half. A
PARAM_HI write of underlying u loads its high half and commits all 64 bits to
both copies of u's word in one core cycle. Bytes whose strobe is low keep the
staging register's value. Reads of PARAM_LO and PARAM_HI return zero.

``STATUS.CLEARING`` is 1 while the core is in reset or its clear walk runs.
``STATUS.FILL_ACTIVE`` is 1 while the fill ports may accept (FILL_EN set and
the core open). Writing 1 to ``STATUS.SATURATED`` clears it. The counters wrap
at 2^32. A read returns each field as it stands at one core edge between its
AR and R transfers. ``STATUS.SATURATED`` is set before the request of the
clipping fill is transferred.

Slice partition ports
=====================

The slice (``hda_slice``) serves 32 underlyings, those whose two low bits
equal its index. Inside it an underlying is ``u[6:2]``. Every slice input is
registered inside the slice, and every output comes from a register. The slice
has no ready input, since the top's credits keep its results from ever
waiting. The ports are listed below.

=========================  =====  ===================================================================
Port                       Dir    Meaning
=========================  =====  ===================================================================
``clk``                    in     Core clock (in shift mode, the scan clock)
``rst_n``                  in     Synchronized core reset, active low, synchronous
``scan_mode``              in     Test mode: clock gates open
``scan_en``                in     Scan shift enable
``scan_in[1:0]``           in     Scan chain inputs
``scan_out[1:0]``          out    Scan chain outputs
``fill_valid``             in     A fill is issued in this cycle
``fill_underlying[4:0]``   in     Underlying within the slice
``fill_index[6:0]``        in     Series index
``fill_quantity[23:0]``    in     Signed quantity
``fill_sequence[9:0]``     in     Fill sequence number
``prm_word[63:0]``         in     Parameter word of the fill issued two cycles earlier
``gwr_valid``              in     A Greeks write is issued in this cycle (never with a fill)
``gwr_address[9:0]``       in     {underlying within the slice, word}
``gwr_data[127:0]``        in     ``gw_data[139:12]``: delta k at [32k +: 16], gamma k at [32k+16 +: 16]
``cfg_bump[5:0]``          in     ``CTRL.BUMP``
``cfg_epoch[8:0]``         in     Current epoch, modulo 512, in every cycle (the row flags age from it)
``cfg_clear``              in     Clear walk active
``cfg_clear_row[7:0]``     in     Row written with zero in this cycle of the walk
``req_valid``              out    A request is valid
``req_data[63:0]``         out    Request as on the east port, underlying bits [1:0] zero
``pos_valid``              out    A position update is valid
``pos_underlying[4:0]``    out    Underlying within the slice
``pos_delta[45:0]``        out    Net delta after the fill
``pos_gamma[45:0]``        out    Net gamma after the fill
``pos_delta_sat``          out    Delta sum clipped
``pos_gamma_sat``          out    Gamma sum clipped
``pos_threshold[23:0]``    out    The fill's report threshold
=========================  =====  ===================================================================

The slice does not know its own index, so the top inserts it into bits [1:0]
of the request's underlying. ``cfg_bump`` is taken with each fill, so a change
of ``CTRL.BUMP`` applies to the fills issued after it reaches the slice.

Cycle by cycle, the top's dispatch register drives ``fill_`` on the edge
counted 1 from the fill's acceptance, together with ``cfg_epoch``, and the
slice registers both on edge 2. The top registers the parameter word beside
the slice on edge 3 and drives ``prm_word`` from there, and the slice
registers it on edge 4. The request is registered at ``req_`` on edge 10
and the position update at ``pos_`` on edge 8. Neither output waits.
