===================================
R35c Flat timing and clock arrivals
===================================

.. sectnum::

The flat timing check last ran on the R31 layouts. These runs took it and
a new clock arrival check (``make clock-tree``) to the layouts of commit
4943655 (run R35c), both tops with the unchanged slice. The flat check now
counts port budgets from the top's port registers, and the top's
functional constraints hold the slices' scan inputs. Every session ran in
the place-and-route tool's timer with one corner's Liberty, on the routed
netlists and extracted SPEF of R35c. SRAM timing rests on typical-only
views, so every figure that touches an SRAM is an estimate.

Clock arrivals
==============

Arrivals are the midpoint of the early and late rising arrival at each
sink, counted from the clock's edge at the source with the SDC's port
driver included, in functional mode. The slice is measured alone from its
``clk`` pin, the top alone with the slice's timing view, and the flat view
with the four slice netlists and their SPEF. The table below gives the
figures at SS.

=====  ========  =================================  =====  =======  =======  =======  =======
Level  Clock     Group                              Sinks  Min      Mean     Max      Spread
=====  ========  =================================  =====  =======  =======  =======  =======
slice  clk       registers                          7880   250.1    258.9    317.5    67.3
slice  clk       SRAM clock pins                    16     289.2    310.2    318.2    29.0
slice  clk       registers and SRAMs                7896   250.1    259.0    318.2    68.0
A0     clk       top registers                      16111  599.7    621.6    656.0    56.2
A0     clk       top port registers                 734    612.4    621.0    630.0    17.6
A0     clk       top SRAM clock pins                10     617.4    645.6    656.0    38.6
A0     clk       slice clock pins (top alone)       4      319.4    323.5    329.0    9.6
A0     clk       u_slice0 registers (flat)          7880   543.8    552.6    611.2    67.3
A0     clk       u_slice1 registers (flat)          7880   553.3    562.1    620.7    67.3
A0     clk       u_slice2 registers (flat)          7880   543.7    552.5    611.1    67.3
A0     clk       u_slice3 registers (flat)          7880   550.2    559.0    617.5    67.3
A0     clk       all registers (flat)               47631  543.7    578.6    656.0    112.2
A0     axil_clk  top registers                      204    560.0    564.9    570.4    10.4
A0     axil_clk  top port registers                 104    566.6    568.4    570.4    3.8
B0     clk       top registers                      16111  501.0    519.2    562.6    61.6
B0     clk       top port registers                 734    506.0    516.4    530.2    24.2
B0     clk       top SRAM clock pins                10     510.8    533.8    538.7    27.9
B0     clk       slice clock pins (top alone)       4      218.6    220.2    221.6    3.0
B0     clk       u_slice0 registers (flat)          7880   443.3    452.1    510.7    67.3
B0     clk       all registers (flat)               47631  443.3    475.9    562.6    119.3
B0     axil_clk  top registers                      204    470.2    472.9    477.2    7.0
B0     axil_clk  top port registers                 104    470.2    471.4    477.2    7.0
=====  ========  =================================  =====  =======  =======  =======  =======

All times are in ps. The top's groups read the same in the top alone and in
the flat view, to 0.1 ps. In B0 the other slices' registers lie within
3 ps of ``u_slice0``. Each slice's SRAM clock pins in the flat view
spread 29.0 ps at SS, as in the slice alone. The slice alone counts from a
BUFx4 at its ``clk`` port, as its SDC sets.

The top's port registers split by interface as the table below shows, at SS.

=========  ================  =====  ===========  ===========  ===========  ===========
Clock      Interface         Sinks  A0 mean      A0 spread    B0 mean      B0 spread
=========  ================  =====  ===========  ===========  ===========  ===========
clk        fill (west)       80     621.5        9.9          522.6        19.4
clk        requote (east)    313    614.4        6.8          510.3        4.6
clk        Greeks (south)    142    628.2        6.3          524.5        9.9
clk        hedge (north)     199    626.0        12.1         517.7        15.5
axil_clk   AXI4-Lite         104    568.4        3.8          471.4        7.0
=========  ================  =====  ===========  ===========  ===========  ===========

The main means at TT and FF are given in the table below.

============================================  =======  =======  =======  =======
Group                                         A0 TT    A0 FF    B0 TT    B0 FF
============================================  =======  =======  =======  =======
slice alone, registers and SRAMs              190.9    153.1    190.9    153.1
slice alone, spread of the same               53.0     44.8     53.0     44.8
top port registers, clk                       462.2    373.4    380.6    305.8
top port registers, axil_clk                  419.9    335.3    349.8    281.3
u_slice0 registers, flat                      406.7    325.3    336.7    272.6
all registers, flat                           428.8    345.2    353.6    285.9
============================================  =======  =======  =======  =======

The check holds three figures at SS to make variables, which the R35c
layouts miss as listed below. The lines are the check's own.

::

    FAIL  slice clk registers and SRAMs mean 259.0 ps, budget 200.0 ps
    FAIL  slice clk registers and SRAMs spread 68.0 ps, budget 30.0 ps
    FAIL  flat a0 clk top port registers mean 621.0 ps, budget 400.0 ps
    FAIL  flat a0 axil_clk top port registers mean 568.4 ps, budget 400.0 ps
    FAIL  flat b0 clk top port registers mean 516.4 ps, budget 400.0 ps
    FAIL  flat b0 axil_clk top port registers mean 471.4 ps, budget 400.0 ps

Flat timing reference
=====================

Sign-off times each top with the slices as timing views, so its port
budgets count from the mean arrival at the top's own registers. The SDC's
helper, read on the flat view, also sees every slice register and SRAM
clock pin and picked a slice SRAM's clock pin as the reference. The flat
check now records each port delay that names a reference, and sets it
again against the register nearest the mean over the top's port registers
of its clock. It then writes the constraints out and fails unless every
referenced delay names the new register. The table below compares the two
references for ``clk``.

========  =====  ======  ==============================================  =======  ==============
Revision  Mode   Corner  SDC helper's reference                          Arrival  Port mean
========  =====  ======  ==============================================  =======  ==============
A0        func   SS      ``u_slice0/u_greeks.g_bank[1].u_ram.u_macro``   595.9    621.0 (734)
A0        func   FF      ``u_slice3/u_greeks.g_bank[0].u_ram.u_macro``   353.5    373.4 (734)
B0        func   SS      ``u_slice0/u_greeks.g_bank[0].u_ram.u_macro``   482.4    516.4 (734)
B0        func   FF      ``u_slice0/u_greeks.g_bank[0].u_ram.u_macro``   292.8    305.8 (734)
A0        shift  SS      ``u_slice3/u_greeks.g_bank[1].u_ram.u_macro``   617.5    629.8 (839)
B0        shift  SS      ``u_slice0/u_greeks.g_bank[0].u_ram.u_macro``   509.1    537.6 (840)
========  =====  ======  ==============================================  =======  ==============

The mean over all the top's registers differs little from the port
registers' mean (621.6 against 621.0 ps in A0 and 519.2 against 516.4 ps
in B0 at SS), so the flat figures hardly depend on which of the two is
taken.

Functional scan input
=====================

In R31 and again on R35c the worst crossing setup path in functional mode
ran from ``scan_in[6]`` into the first flop of slice 2's chain. The path
read as follows in A0 at SS.

::

    320.0  347.1 v input external delay
     84.1  519.5 v rebuffer1267/Y (BUFx2_ASAP7_75t_L)
     28.5  592.1 v u_slice2/input2846/Y (BUFx2_ASAP7_75t_L)
     30.0  702.4 v u_slice2/hold7169/Y (BUFx2_ASAP7_75t_R)
            702.5   data arrival time
    640.0  640.0   max_delay
    -16.8  623.2   library setup time
           -79.3   slack (VIOLATED)

The case analysis does reach the slice. ``scan_en`` is 0 at the flop's SE
pin in the flat view, and the timer shows the SI setup and hold arcs
qualified by ``D*SE`` and ``!D*SE`` as disabled by the constant. The kit's
scan flop also carries an SI setup and hold arc with no condition, and a
timer keeps such a default arc whatever the case values. The top's
functional SDC bounds every path from ``scan_in`` to 640 ps with
``-ignore_clock_latency``, which sign-off asks of an input that keeps no
hold check. In the top's own view that bound ends at the slice's
``scan_in`` pin, whose timing view credits the slice's internal clock
latency. In the flat view it ran on to the flop, and the flop's clock,
about 600 ps down the tree, was ignored.

Turning off the timer's default arcs (``sta_cond_default_arcs_enabled
0``) removed the SI check, but the bound then ended the path at the SI pin
as an internal path endpoint (-62.5 ps). It also changed delays elsewhere,
since the timer drops default arcs of other cells too: a hedge lane path
through a full adder moved from -11.9 to -0.7 ps. It was not kept.

Bounding the scan inputs only into ``axil_clk`` (``-to [get_clocks
axil_clk]``) passed the flat check, but sign-off's constraint checks on A0
rejected it, because the other scan inputs were then timed on ``clk`` for
setup with their hold check cut, and against no port budget.

::

    fail port_hold: 9 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): scan_in[0], scan_in[2], scan_in[3], scan_in[4], scan_in[5] and 4 more
    fail input_delay/func: scan_in[0], scan_in[2], scan_in[3] and 6 more: no [[timing.port]] gives input_ns (the SDC has [-0.6257, -0.3057] ns against the mean clock arrival at SS)

The bound is therefore kept on every scan input, and the functional SDC
now holds the slices' ``scan_in`` pins at 0, as it holds their
``scan_out`` pins, since no flop takes SI while ``scan_en`` is low. Both
views then end the bound at the slice boundary, with no setup arc, and the
chain heads inside the slices are no longer timed in functional mode. The
table below gives the slack of these paths in A0 at SS before and after.

=========================================================  ===========  ==========
Path                                                       Before       After
=========================================================  ===========  ==========
``scan_in[6]`` into slice 2, flat                          -79.3 ps     +76.2 ps
``scan_in[6]`` to ``u_slice2/scan_in[0]``, top alone       +134.2 ps    +76.2 ps
``scan_in`` to ``u_axil.write_value[27]`` SI (crossing)    +175.8 ps    +175.8 ps
``scan_in`` to ``u_ingress1.fill[37]`` SI                  +38.0 ps     +38.0 ps
Setup WNS of the top alone                                 -67.1 ps     -67.1 ps
=========================================================  ===========  ==========

Flat timing results
===================

The table below gives the flat check's figures before the rework (the
R35c layouts with the earlier script and SDC) and after it. Times are in ps.

========  =====  ======  ================  ======================  ===============
Revision  Mode   Corner  Setup WNS         Setup TNS               Hold WNS
========  =====  ======  ================  ======================  ===============
A0        func   SS      -79.3 / -63.7     -8,530.7 / -5,766.8     -22.9 / 0.0
A0        func   FF      +60.7 / +46.1     0 / 0                   -20.3 / -1.7
A0        shift  SS      +512.6 / +512.6   0 / 0                   -17.4 / -6.6
A0        shift  FF      +576.3 / +576.3   0 / 0                   -13.8 / -6.6
B0        func   SS      -87.5 / -39.2     -7,443.2 / -1,643.8     -31.9 / -0.9
B0        func   FF      +62.9 / +70.1     0 / 0                   -18.3 / -6.6
B0        shift  SS      +512.3 / +512.3   0 / 0                   -33.9 / -7.4
B0        shift  FF      +574.8 / +574.8   0 / 0                   -18.7 / -9.3
========  =====  ======  ================  ======================  ===============

With the port reference alone (before the SDC change) A0 read -79.3 ps of
setup and 0.0 ps of hold at SS in functional mode. Every hold miss now
lies at ``rq_tready``, whose window is about 2 ps wide
(runs/r15_clock_root_and_port_registers.rst). The worst paths after the
rework read as follows.

::

    flat timing a0 func SS worst setup    -63.7 ps  rq_tready -> u_requote.show_lower[1]$_DFF_P_/D
    flat timing a0 func FF worst hold      -1.7 ps  rq_tready -> u_requote.shown_valid[1]$_DFF_P_/D
    flat timing a0 shift SS worst hold     -6.6 ps  rq_tready -> u_requote.shown_valid[1]$_DFF_P_/D
    flat timing b0 func SS worst setup    -39.2 ps  u_requote.g_entry[1].data[96]$_DFF_P_/QN -> rq_tdata[96]
    flat timing b0 shift FF worst hold     -9.3 ps  rq_tready -> u_requote.entry_valid[0]$_DFF_P_/D

The worst crossing paths in functional mode at SS are the Greeks write
data into slice 3 in A0 and a requote word out of slice 0 in B0. Every
crossing hold path passes (at least +19.1 ps).

::

    flat timing a0 func SS crossing setup  -34.0 ps  u_greeks.issued[103]$_DFF_P_/QN -> u_slice3/u_input.write_data_s2[103]$_DFF_P_/D  (top to u_slice3)
    flat timing b0 func SS crossing setup  -14.7 ps  u_slice0/u_packer.req_data[40]$_DFF_P_/QN -> u_requote.g_entry[1].data[104]$_DFF_P_/D  (u_slice0 to top)

Bad inputs
==========

Each check was run on a bad input that it must reject. The table below
gives the results.

====================  ==================================================  ==============================================================
Target                Input                                               Result
====================  ==================================================  ==============================================================
``flat-timing-bad``   placed A0 in shift mode, slice 0's scan outputs     fails: setup -2488.9 ps at ``scan_out[3]`` from ``u_slice0``
                      held to 50 ps
``clock-tree-bad``    flat A0 at SS without ``u_slice2``'s SPEF           fails: 689 clock drivers have no parasitics, under ``u_slice2``
``clock-tree-bad``    slice at SS with an SRAM pattern that matches       fails: the group SRAM clock pins of clk is empty
                      no master
====================  ==================================================  ==============================================================

Not run
=======

Sign-off's sdc, constrained and exceptions checks were run on A0 and B0
with the held scan inputs and pass at both (23, 19 and 3 items). They read
28 excepted endpoints against 19 before, which its record check, not run
here, may show. Sign-off's slack check was not run on the changed SDC. The
top's own view was timed with it in the place-and-route tool's timer for
A0 at SS only, and B0 and the fast corner in the flat view alone. The
placed views that ``flat-timing-bad`` reads were written from the R35c
placement DEFs. Flat timing was not run at TT.
