====================
R36 Mutant survivors
====================

Sign-off's mutant check of A0 passes its bars with four survivors. These
runs decide for each of them whether any top-level port can ever see it, in
any cycle, with any input. In functional mode from a reset none of them
can. Two of them reach a port only through shift mode, on data outputs
while their valid is low, which the specification leaves undefined. All
four stay survivors. Every clock gate and SRAM enable of the design was
then held open in turn, which found three more mutants of the same kind
that a port does see and that the bench missed. The bench now catches them.

Runs
====

The table below gives the sign-off mutant figures of A0 before and after
the bench change. The draw is the same in both runs, because it follows the
RTL's text, which did not change.

=========  ==========  ==========================  ===========================  =====================
Run        Commit      All modules                 Control logic                Survivors
=========  ==========  ==========================  ===========================  =====================
R36a       efd632d     90% (27 of 30, 1 proved     95% (19 of 20, 3 proved      21, 24, 30, 112
                       equivalent, 1 set aside)    equivalent)
R36b       5c34111     90% (27 of 30, 1 proved     95% (19 of 20, 3 proved      21, 24, 30, 112
                       equivalent, 1 set aside)    equivalent)
=========  ==========  ==========================  ===========================  =====================

Every drawn mutant has the same verdict in both runs. Only the run that
first caught some of them changed. On commit 5c34111 the bench check passed
all twelve runs in 31 s, with the figures of R35c (2000 fills per 1000
cycles in the workload run, 12 cycles from fill to request). On efd632d
the mutant check's own runs without a mutant passed.

The survivors are listed below as sign-off reports them.

::

    survivor 21 (all): rtl/lib/hda_ram_256x128.v:15: u_slice3.u_greeks.g_bank[2].u_ram.enable
        stuck at 1 at pin ce_in of u_slice3.u_greeks.g_bank[2].u_ram.u_macro
    survivor 24 (all): rtl/slice/hda_slice.v:47: ... stuck at 1 in 'scan_en | scan_mode', in the
        logic of u_slice2.u_lanes.g_group[0].u_lane.g_gate[4].u_gate.test_enable
    survivor 30 (all): rtl/lib/hda_clock_mux.v:20: u_axil_clock.scan_mode stuck at 0 at pin A of
        u_axil_clock.u_select
    survivor 112 (control): rtl/top/hda_top_epoch.v:43: the value after 'if (restart) begin'
        stuck at 0, in the logic of u_epoch.armed

Survivor 24, slice clock gates held open
========================================

The mutant sets the slice's ``test_enable`` to 1 in functional mode, so each
of the slice's clock gates passes every edge and every gated register of
the slice loads its input on every edge. The stage valids, the epoch
register and the other control flops are on the ungated clock and do not
change. The row flags are gated, and are treated below.

Every gated register of the slice belongs to a pipeline stage k (2 to 10),
and its gate is enabled by the valid of stage k-1, so that the original
loads it on the edge at which a fill enters stage k. The claim is that in
every cycle in which stage k is valid, every stage-k register holds the
same value in both designs. If stage k is valid in cycle t, stage k-1 was
valid in cycle t-1, so both designs loaded the register at the edge that
starts cycle t, from the same inputs:

- the stage k-1 registers, which are equal in cycle t-1 by the same claim;
- the slice's input pins, which the mutant does not touch;
- registers of later stages, each read through a select that its own valid
  qualifies: the accumulator's forwards (``newest_s7``, ``newest_s6``,
  ``chain_s6``), the intensity forwards (``write_s5``, ``chain_s4``,
  ``forward_hit_s4``) and the read-conflict terms of both register files.

The row flags take their gate's enable in their own logic. With the gate
open and no period change or stage-5 write, the flags load
``current_period | 0`` and ``previous_period``, which is a hold. The SRAM
enables, write enables and write addresses come from valid flags and from
stage registers in valid cycles, so no SRAM row differs either. Only the
SRAM addresses of idle cycles change.

The outputs ``req_data`` and ``pos_*`` are gated stage-10 and stage-8
registers, so they differ only while ``req_valid`` and ``pos_valid`` are 0.
The top never reads them then. The requote queue pushes, and the merge
takes, a slice's request only with ``req_valid``, and the hedge lane's first
stage register loads only with ``pos_valid``. Every top register is
therefore the same in every cycle, and so is every port, the counters read
over AXI4-Lite included.

Shift mode is the exception. There the top's own clock gates are opened by
``scan_en`` and load the slices' idle ``req_data``, which differs, into the
requote output entries. The entries have no reset, so after the exit and
both resets ``rq_tdata`` differs while ``rq_tvalid`` is 0, until each entry
is written again. AXI4-Stream gives data no meaning while
valid is low, and the specification states no value for it.

The table below follows one fill F, issued alone at edge 1, through the
slice. "Same" means that the mutant loads what the original loads.

=====  ==========================  ====================================  ======================================
Edge   Valid after the edge        Original                              Mutant
=====  ==========================  ====================================  ======================================
2      stage 2                     F into the stage-2 registers          same
3      stage 3                     F into stage 3; stage 2 holds F       same; stage 2 reloads the pins, which
                                                                         hold F's record (the top's issue
                                                                         register is gated)
4      stage 4                     F into stage 4; stages 2, 3 hold      same; stage 3 reloads from stage 2
                                                                         with the epoch of this cycle
5..7   stage 5..7                  F moves on; left stages hold          same; each left stage reloads from the
                                                                         one before, values unused
8      stage 8, ``pos_valid``      ``pos_*`` = F's position              same
9      stage 9                     ``pos_*`` hold F                      ``pos_*`` reload from stage 7, while
                                                                         ``pos_valid`` is 0
10     ``req_valid``               ``req_data`` = F's request            same
11     none                        ``req_data`` holds F                  ``req_data`` reloads, while
                                                                         ``req_valid`` is 0
=====  ==========================  ====================================  ======================================

Survivor 24 stays a survivor. The gating saves clock power only, and the
specification states no port behaviour that depends on it.

Survivor 21, Greeks bank chip enable held at 1
==============================================

The mutant holds ``ce_in`` of every Greeks bank at 1. A bank's write enable
is ``write_here``, which is also a term of its chip enable, so no write is
added. In a cycle in which the original's chip enable is 0, the original
bank is idle and the mutant's bank reads the row at its address. The read
data goes to ``greeks_s4`` alone, whose gate is enabled by the stage-3
valid. That register loads only on the edge after a cycle with a valid
stage-2 fill, and at the full window every bank's chip enable is already 1
in that cycle. So ``greeks_s4`` holds the same word in both designs whenever
it loads, and a bank's output in any other cycle reaches no register. No
port differs in any cycle. Survivor 21 stays a survivor.

Survivor 112, epoch armed flag cleared at the restart
=====================================================

The mutant clears ``armed`` at the restart, where the original keeps it at
1. The flag only decides whether the epoch counter waits for a fill ready
(``counting = !armed || fill_ready``) and whether the length is sampled
again while it waits.

Let cycle T be the restart, the first cycle after a core reset in which
``FILL_EN`` is 1 in the core. At the edge that ends T both designs set
``started``, clear the cycle and epoch counts and sample ``EPOCH_LEN``, and
only ``armed`` differs. The fill readies of cycle T+1 are registered at that
edge from the cycle-T terms, each of which is fixed:

- ``FILL_EN`` is 1, by the choice of T.
- No fill has been accepted since the reset, because ready needs
  ``FILL_EN``. The queues are empty and every credit is back, so both
  inputs have room.
- ``commit_start`` is 0. A commit starts in the core cycle after the data
  edge of a PARAM_HI write, and only one write is outstanding, so the CTRL
  write that sets ``FILL_EN`` completes no earlier than three AXI4-Lite
  edges later (response, new address and data, write).
- The clear walk has ended, because ``FILL_EN`` is held clear while the core
  is closed.

So both readies are 1 in cycle T+1 unless the synchronized port reset of the
core is low in cycle T. In the normal case, in cycle T+1 the original
counts because ``fill_ready`` is 1 and the mutant counts because ``armed``
is 0, both clear ``armed``, and neither samples the length. From the edge
that ends T+1 the two designs are equal in every register.

The other case needs ``rst_n`` to fall at the pin while the CTRL write is
under way, so that the write completes in the two cycles after the port
reset has closed the ports. The logic reset is the port reset delayed by
two cycles, so it acts by the edge that ends T+2. If it has not acted on
the edge that ends T+1, the mutant's counter advances there once and the
original's waits and samples the length again. The registered epoch that the slices see is taken on that
edge from the epoch of cycle T+1, which is 0 in both, and on the next edge
the reset wins. The epoch block is then at its reset values in both
designs, and no slice has seen a difference. No register readable over
AXI4-Lite holds the epoch. No port differs in any cycle, and survivor 112
stays a survivor.

Survivor 30, AXI4-Lite clock select input held at 0
===================================================

The mutant holds the input of the select's inverter at 0, so the AO22 takes
``s_axil_aclk`` in every mode. In functional mode ``scan_mode`` is 0 at the
pin, and both designs are the same in every cycle. With ``scan_mode`` at 1
the mutant clocks the AXI4-Lite registers on ``s_axil_aclk`` OR
``scan_clk``. The specification defines that mode by its scan chains alone,
which are stitched into the netlist after synthesis and are not in the RTL.
The registers then hold scan data, and the functional ports mean something
again only after both resets, which is how the bench's reset_min run leaves
shift mode. Registers without reset can still differ after them, so
``s_axil_rdata`` and the requote and report data can differ while their
valids are 0, until each is loaded again. The protocols give data no
meaning there. Survivor 30 stays a survivor.

Every gate and enable held open
===============================

Each clock gate site of the RTL was held open in a copy (test enable at 1,
every instance of the site), and each SRAM chip or read enable held at 1. All twelve
bench runs were run on each copy in the four-state simulator with seed 1,
with the bench before and after the change. A copy is caught when a run
fails. The table below names the runs that fail, or says that the copy
survives.

=============================================  ===========  ============  ==========================================================
Site                                           Before       After         Reason where nothing fails
=============================================  ===========  ============  ==========================================================
Slice, all gates (survivor 24)                 survives     survives      see survivor 24
Slice, each of the 13 gate sites alone         survive      survive       see survivor 24
AXI4-Lite write address                        survives     backpressure
AXI4-Lite write data                           survives     backpressure
AXI4-Lite read address                         survives     survives      the read data register takes the address on the edge
                                                                          after acceptance, and no read is accepted until the
                                                                          response
AXI4-Lite read data                            survives     backpressure
Dispatch issue register                        survives     survives      the slice takes the record on the edge after issue
Fill queue entries, fill and parameter word    6 and 4      6 and 4
                                               runs         runs
Requote and hedge queue entries                7 runs       7 runs
Requote output entries                         7 runs       7 runs
Hedge report register                          4 runs       4 runs
Hedge lane stages                              survives     survives      each stage is read only under its own valid, as in the
                                                                          slice
Fill ingress register                          survives     survives      dispatch and lookup take it on the edge after acceptance
Greeks input and issue registers               survives     survives      each holds a write for one cycle, taken on the next edge
Parameter commit word                          survives     survives      loaded at the start and written two core cycles later,
                                                                          within one AXI4-Lite cycle, while staging cannot change
Parameter table read register                  survives     survives      taken on the edge after the read
Greeks bank chip enable (survivor 21)          survives     survives      see survivor 21
Parameter table chip enable                    survives     survives      extra reads go to a register that loads only after a
                                                                          lookup
Intensity and 32 x 46 register file reads      survive      survive       extra reads, including reads of the row being written,
                                                                          go to stage registers that take them only in valid
                                                                          cycles, where the forward is selected on a conflict
Epoch armed flag (survivor 112)                survives     survives      see survivor 112
AXI4-Lite clock select input (survivor 30)     survives     survives      see survivor 30
=============================================  ===========  ============  ==========================================================

Port traces
===========

The arguments were checked against simulation. A copy of the bench, kept
outside the project because it reaches inside the design, printed every
output port in every cycle, and a thirteenth run landed the first
``FILL_EN`` write after a reset in each of 16 cycles around a following
core reset. In two of them the restart fell in the port reset, the case of
survivor 112 that the bench's own runs never reach. Each surviving copy of
the table above was run through all 13 runs and its trace compared with the
original's.

The traces are the same in every run for every copy but four, and those
four differ only in the reset_min run, from its shift-mode session (edge
3139) until the first request after it (edge 3608). The ports open again at
edge 3499. No data output differs in a cycle in which its valid is high.

=======================================  ===============  ======================================
Copy                                     Cycles that      Ports
                                         differ
=======================================  ===============  ======================================
Slice, all gates (survivor 24)           460              ``rq_tdata``
Slice pipeline gates alone               428              ``rq_tdata``
Both clock select inputs (survivor 30)   466              ``rq_tdata``, ``rq_tkeep``,
                                                          ``hr_tdata``, ``s_axil_rdata``
AXI4-Lite read address                   16               ``s_axil_rdata``, in shift mode only
=======================================  ===============  ======================================

Bench change
============

The three AXI4-Lite register gates are seen at the ports. With the write
address gate open, an address taken ahead of its data is overwritten by
whatever the master drives next, and the write lands elsewhere. The write
data gate does the same to data taken ahead of its address. With the read
data gate open, ``s_axil_rdata`` follows the register while the master
holds ``s_axil_rready`` low. The bench held every payload at its last
value and read no register under a read stall, so it saw none of them.

The bench now drives noise on the address, data and strobe of each
AXI4-Lite channel while its valid is low, from a random stream of its own,
so that the rest of each run draws the same numbers. The backpressure run
reads FILLS 24 times during its bursts phase with 60% read ready, and
checks each count against the fills accepted by its response and against
the read before it. ``make bench-bad`` applies each gate to a copy of the
RTL and requires the backpressure run to fail with the expected error. The
lines below are from its run on commit 5c34111.

::

    BENCH ERROR edge 4295: request mismatch for fill 672 (underlying 6 index 88 ...)
    PASS  bench-bad-axil-address-gate: rejected in 2 s
    BENCH ERROR edge 3577: request mismatch for fill 105 (underlying 19 index 62 ...)
    PASS  bench-bad-axil-data-gate: rejected in 1 s
    BENCH ERROR edge 3399: s_axil_rvalid or s_axil_rdata changed before the handshake
    PASS  bench-bad-axil-read-data-gate: rejected in 1 s

With the bench before the change the backpressure run passed on all three
copies (table above), and the read data target, run once that way, failed
as it must.

Not checked
===========

The arguments above are not proved. Sign-off's own proof left all four
undecided, and no formal run was made. The trace comparison covers only the
stimulus of the 13 runs. The held-open copies force
every instance of a site at once, and the sign-off check draws single
sites, so a single instance was not simulated alone. Shift mode was not
simulated with ports judged. The coverage check passed on commit 5c34111
(633 of 633 lines, 220 of 220 branches). The mutant checks of the slice and
B0 configurations were not run on these commits.
