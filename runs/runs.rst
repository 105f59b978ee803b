====
Runs
====

Each run that decided something is listed below, with its stage and main
figures. Setup figures are at SS with 5% OCV, with ideal clocks up to
placement and propagated clocks after the tree, and hold is at FF. Figures
are the router's own unless the stage says sign-off. SRAM timing rests on
typical-only views, so every timing figure that touches an SRAM is an
estimate. A "g" marks a figure at global routing, and the overflow column
gives the share of gcells over capacity or the nets against the tracks
across a cut.

=====  ==========  ============  =====================  ========  =========  ======  ========  =====  ===========
Run    Commit      Level         Stage                  WNS (ps)  TNS (ps)   Hold    Overflow  DRC    Area (um2)
=====  ==========  ============  =====================  ========  =========  ======  ========  =====  ===========
R01    working     slice         synthesis              -33       n/a        n/a     n/a       n/a    11,830 c
R02    working     slice         placement (first)      -51.6     -19,749    n/a     n/a       n/a    13,223
R02    working     slice         placement (second)     -13.7     -588       n/a     n/a       n/a    13,223
R03    working     A0 top        placement              -25.5     -466       n/a     n/a       n/a    6,756 c
R03    working     B0 top        placement              +1.9      0          n/a     n/a       n/a    6,551 c
R04    084a3ed     A0 top        bench                  n/a       n/a        n/a     n/a       n/a    n/a
R05    ec1b452     slice         placement              +10.0     0          n/a     n/a       n/a    13,611
R05    ec1b452     A0 top        placement              +10.1     0          n/a     n/a       n/a    94,670
R05    ec1b452     B0 top        placement              -9.5      -15.1      n/a     n/a       n/a    94,468
R06    962f972     A0 top        mutants                n/a       n/a        n/a     n/a       n/a    n/a
R07    working     slice         detailed route         -55.3 g   n/a        n/a     n/a       1264   n/a
R08    working     slice         extracted              -1.9      -1.9       -16.2   0         0      14,447
R09    working     slice         routed repair          +4.5      0          +9.5    0         0      n/a
R13    6a71dcf     slice         extracted              +4.4      0          +9.7    0         0      14,282
R13    6a71dcf     slice         sign-off (partial)     pass      0          pass    n/a       0      n/a
R15    working     A0 top        global placement       n/a       n/a        n/a     n/a       n/a    104% rows
R16    working     A0 top        clock tree             -904      n/a        -873    n/a       n/a    n/a
R16    working     B0 top        global route           n/a       n/a        n/a     137% cut  n/a    n/a
R17    c264f3e     A0 top        placement, slice lead  -707.1    -203,337   n/a     n/a       n/a    n/a
R18    683b6c5     A0 top        placement              -305.1    -66,931    n/a     n/a       n/a    n/a
R18    683b6c5     B0 top        global route           -248.3    -114,587   -340.3  8% >115%  n/a    n/a
R19    5072453     A0 top        extracted              -104.9    -16,095    -56.5   n/a       0      n/a
R19    5072453     B0 top        extracted              -133.0    -19,278    -40.8   n/a       0      n/a
R20    7255b0a     slice         sign-off (whole)       +11.0     0          +9.6    0         0      14,291
R21    working     slice         sign-off (whole)       +13.3     0          +9.0    0         0      n/a
R22    working     A0 top        sign-off (whole)       -35.2     -2,169     -39.1   n/a       n/a    n/a
R22    working     B0 top        sign-off (partial)     -144.6    -18,050    -31.5   n/a       n/a    n/a
R23    7a54bae     slice         sign-off (whole)       +3.7      0          +9.2    0         0      n/a
R24    working     A0 top        sign-off (partial)     -119.6    -20,820    -26.7   n/a       n/a    n/a
R25    36f56d9     A0 top        extracted              -160.1    -32,934    +2.1    n/a       n/a    n/a
R25    36f56d9     B0 top        extracted              -98.8     -11,622    +3.8    n/a       n/a    n/a
R26    working     A0 top        global route           -106.9 g  -5,390     -55.0   n/a       n/a    n/a
R26    working     B0 top        global route           -73.9 g   -2,693     -57.8   n/a       n/a    n/a
R27    eb1e275     A0 top        global route           -17.2 g   -1,352     -72.0   n/a       n/a    n/a
R27    eb1e275     A0 top        extracted              -115.1    -13,311    +3.1    n/a       24     99,658
R27    eb1e275     B0 top        extracted              -69.5     -11,385    +2.0    n/a       24     99,161
R27    eb1e275     A0 top        sign-off (whole)       -108.5    n/a        -32.3   n/a       944    n/a
R28    working     A0 top        routed repair          -24.2     -6,352     -37.3   n/a       n/a    n/a
R28    working     B0 top        routed repair          -49.1     -6,917     +1.2    n/a       n/a    n/a
R29    5b7afa4     slice         extracted              +2.8      0          +8.9    0         0      14,196
R29    5b7afa4     A0 top        extracted              -71.6     -3,868     -13.4   n/a       16     101,173
R29    5b7afa4     B0 top        extracted              -68.2     -6,845     +2.7    n/a       16     99,359
R29    5b7afa4     slice         sign-off (whole)       +14.8     0          +8.6    0         0      n/a
R29    5b7afa4     A0 top        sign-off (whole)       -83.6     -5,681     -31.3   n/a       940    n/a
R29    5b7afa4     B0 top        sign-off (partial)     -72.3     -5,629     -39.7   n/a       938    n/a
R30a   47a342f     A0 top        sign-off (whole)       -83.6     -5,681     -31.3   n/a       940    n/a
R30e   working     A0 top        sign-off (partial)     -84.0     n/a        -3.8    n/a       n/a    n/a
R30e   working     B0 top        sign-off (partial)     -68.0     n/a        pass    n/a       n/a    n/a
R31a   working     A0 top        sign-off (whole)       -66.6     -4,230     -9.8    n/a       986    n/a
R31a   working     B0 top        sign-off (partial)     -42.1     n/a        -11.3   n/a       n/a    n/a
R31b   working     A0 top        sign-off (partial)     -52.3     -1,557     -52.1   n/a       n/a    n/a
R31b   working     B0 top        sign-off (partial)     -67.7     -2,961     +1.8    n/a       n/a    n/a
R31c   696db3d     A0 top        extracted              -49.6     -2,146     -53.1   n/a       16     n/a
R31c   696db3d     B0 top        extracted              -55.3     -4,089     +4.0    n/a       16     n/a
R31c   d1832cd     slice         sign-off (whole)       +14.8     0          +8.6    0         0      n/a
R31c   696db3d     A0 top        sign-off (whole)       -42.1     -1,417     -48.3   n/a       934    n/a
R31c   696db3d     B0 top        sign-off (whole)       -55.8     -3,039     +1.9    n/a       886    n/a
R31d   696db3d     A0 top        sign-off (whole)       -42.1     -1,417     -48.3   n/a       934    n/a
R32    working     A0 top        sign-off (partial)     -26.5     n/a        -41.4   n/a       n/a    n/a
R32    working     B0 top        sign-off (partial)     -51.3     n/a        met     n/a       n/a    n/a
R33c   working     A0 top        sign-off (partial)     -75.3     n/a        -17.0   n/a       n/a    n/a
R33c   working     B0 top        sign-off (partial)     -83.6     n/a        met     n/a       n/a    n/a
R34a   31d0502     A0 top        sign-off (partial)     -118.7    -25,740    -61.8   n/a       n/a    n/a
R34b   working     A0 top        sign-off (partial)     -65.0     -2,389     -1.5    n/a       n/a    n/a
R34b   working     B0 top        sign-off (partial)     -27.8     -831       -4.9    n/a       n/a    n/a
R34c   working     A0 top        sign-off (partial)     -75.0     -4,090     met     n/a       n/a    n/a
R34c   working     B0 top        sign-off (partial)     -53.9     -7,183     met     n/a       n/a    n/a
R34d   6a8f31c     slice         sign-off (whole)       +14.8     0          +8.6    0         0      n/a
R34d   6a8f31c     A0 top        sign-off (whole)       -65.0     -2,389     -1.5    n/a       935    n/a
R34d   6a8f31c     B0 top        sign-off (whole)       -27.8     -831       -4.9    n/a       936    n/a
R35a   working     A0 top        sign-off (partial)     -65.7     -3,892     met     n/a       n/a    n/a
R35b   working     A0 top        sign-off (partial)     -60.4     -3,828     met     n/a       n/a    n/a
R35c   4943655     A0 top        sign-off (whole)       -36.1     -1,469     -0.3    n/a       986    n/a
R35c   4943655     B0 top        sign-off (partial)     -53.5     -11,480    -4.0    n/a       n/a    n/a
R36a   efd632d     A0 top        mutants                n/a       n/a        n/a     n/a       n/a    n/a
R36b   5c34111     A0 top        mutants                n/a       n/a        n/a     n/a       n/a    n/a
R36c   488c535     slice         sign-off (partial)     n/a       n/a        n/a     n/a       224    n/a
R36d   488c535     A0 top        sign-off (partial)     n/a       n/a        n/a     n/a       339    n/a
R37    195d4bb     A0 top        sign-off (partial)     -1.4      n/a        met     n/a       n/a    n/a
R37    195d4bb     B0 top        sign-off (partial)     -9.1      n/a        +0.7    n/a       n/a    n/a
R38    fbe09bf     slice         sign-off (whole)       +14.4     0          +8.2    0         0      n/a
R38    fbe09bf     A0 top        sign-off (whole)       -15.7     n/a        -3.3    n/a       934    n/a
R39    60d6afd     A0 top        sign-off (partial)     -17.3     -404.8     +2.8    n/a       n/a    n/a
R39    60d6afd     B0 top        sign-off (partial)     -2.2      -8.4       +3.0    n/a       n/a    n/a
R40a   ccbcce7     slice         sign-off (whole)       +14.4     0          +8.2    0         0      n/a
R40a   ccbcce7     A0 top        sign-off (whole)       -17.3     -404.8     +2.8    n/a       884    n/a
R40b   working     A0 top        sign-off (partial)     -17.6     -235.0     +1.6    n/a       n/a    n/a
R40b   working     B0 top        sign-off (partial)     -9.2      -19.8      +1.2    n/a       n/a    n/a
R40c   854f933     slice         sign-off (whole)       +14.4     0          +8.2    0         0      n/a
R40c   854f933     A0 top        sign-off (whole)       -6.0      -41.0      +2.6    n/a       934    n/a
R40c   854f933     B0 top        sign-off (whole)       -13.7     -51.8      +5.2    n/a       886    n/a
R40c   854f933     A0 flat       flat timing            -8.0      -34.4      +4.4    n/a       n/a    n/a
R40c   854f933     B0 flat       flat timing            -13.1     -43.0      +5.1    n/a       n/a    n/a
R41a   working     A0 top        sign-off (partial)     -0.3      -0.4       +4.8    n/a       n/a    n/a
R41a   working     B0 top        sign-off (partial)     +0.6      0          +7.8    n/a       n/a    n/a
R41    23a1425     slice         sign-off (whole)       +14.4     0          +8.2    0         0      n/a
R41    23a1425     A0 top        sign-off (whole)       -0.3      -0.4       +4.8    n/a       934    n/a
R41    23a1425     B0 top        sign-off (whole)       +0.6      0          +7.8    n/a       886    n/a
R41    23a1425     A0 flat       flat timing            +0.9      0          +3.7    n/a       n/a    n/a
R41    23a1425     B0 flat       flat timing            +0.8      0          +4.7    n/a       n/a    n/a
R42    8d26bc7     A0 top        sign-off (partial)     -3.5      -21.0      +5.2    n/a       n/a    n/a
R42    8d26bc7     B0 top        sign-off (partial)     -12.6     -24.2      +3.3    n/a       n/a    n/a
R43    working     A0 top        sign-off (partial)     -9.9      -144.8     +4.2    n/a       n/a    n/a
R43    working     B0 top        sign-off (partial)     -1.4      -4.5       +7.5    n/a       n/a    n/a
R44    8d26bc7     slice         sign-off (whole)       +14.4     0          +8.2    0         0      n/a
R44    8d26bc7     A0 top        sign-off (whole)       -3.5      -21.0      +5.2    n/a       934    n/a
R44    8d26bc7     B0 top        sign-off (whole)       -12.6     -24.2      +3.3    n/a       886    n/a
R44    8d26bc7     A0 flat       flat timing            -1.7      -4.2       +4.5    n/a       n/a    n/a
R44    8d26bc7     B0 flat       flat timing            -10.2     -11.0      +4.0    n/a       n/a    n/a
R46a   working     A0 top        sign-off (partial)     -10.7     -33.0      +4.0    n/a       n/a    n/a
R46a   working     B0 top        sign-off (partial)     +3.0      0          -1.3    n/a       n/a    n/a
R46b   working     A0 top        sign-off (partial)     -0.2      -0.2       +4.0    n/a       n/a    n/a
R46b   working     B0 top        sign-off (partial)     -9.3      -9.3       +0.8    n/a       n/a    n/a
R46    ad73f3e     A0 top        sign-off (partial)     -0.2      -0.3       +2.8    n/a       n/a    n/a
R46    ad73f3e     B0 top        sign-off (partial)     +3.0      0          +1.8    n/a       n/a    n/a
R46d   working     A0 top        sign-off (partial)     -0.8      -1.4       +1.6    n/a       n/a    n/a
R46d   working     B0 top        sign-off (partial)     +3.9      0          +0.7    n/a       n/a    n/a
R46e   working     A0 top        sign-off (partial)     +4.7      0          +1.5    n/a       n/a    n/a
R46e   working     B0 top        sign-off (partial)     +4.2      0          +1.1    n/a       n/a    n/a
R47    f4382f3     slice         sign-off (whole)       +14.4     0          +8.2    0         0      n/a
R47    f4382f3     A0 top        sign-off (whole)       +4.7      0          +1.5    n/a       934    n/a
R47    f4382f3     B0 top        sign-off (whole)       +4.2      0          +1.1    n/a       890    n/a
R47    f4382f3     A0 flat       flat timing            +2.0      0          +4.6    n/a       n/a    n/a
R47    f4382f3     B0 flat       flat timing            +1.4      0          +3.1    n/a       n/a    n/a
R45    ad73f3e     A0 flat       coupled flat timing    -10.0     -82.8      +5.1    n/a       n/a    n/a
R45    ad73f3e     B0 flat       coupled flat timing    +1.8      0          +4.4    n/a       n/a    n/a
R35c   4943655     A0 flat       flat timing            -63.7     -5,767     -6.6    n/a       n/a    n/a
R35c   4943655     B0 flat       flat timing            -39.2     -1,644     -9.3    n/a       n/a    n/a
=====  ==========  ============  =====================  ========  =========  ======  ========  =====  ===========

Runs marked "working" ran on RTL or scripts that were being changed between
commits. Flat hold is the worst of both modes at FF.
The area is the placer's design area, macros and slices included, except
where marked c, where it counts standard cells only.

Records
=======

- r01_slice_first_synthesis.rst: first slice count, sizing parameter and SLVT share
- r02_slice_placement.rst: slice placement timing and the RTL restructuring
- r03_top_placement.rst: top outlines, the north strip and A0 timing
- r04_first_bench.rst: first bench run, report-credit stalls and the epoch restart
- r05_integrated_flow.rst: integrated RTL through placement at every level
- r06_mutants.rst: mutant survivors and the tests that now catch them
- r07_slice_routing.rst: the first routed slice, its repairs, views and abstract
- r08_top_routing.rst: the first routed pass of both tops
- r09_signoff.rst: whole sign-off runs, flat timing and the own checks
- r10_closure.rst: slice grid and clock, the top band, routed repair at the top
- r11_top_repair.rst: top repair prices, routed repair, slice clock buffers on straps, the top's GDS merge and bump feed points
- r12_ports_and_shift.rst: output budgets as sign-off times them, the shift-mode hold stage and the SRAMs' stated power
- r13_pin_strip_and_signoff.rst: the abstract's pin strip, the grid halo, the M4 markers in the slices' register files, the requote port window, the whole pass and a trial grid for the drop
- r14_top_grid.rst: the top grid, the banks between bump columns, the slices' M7 and the row ends beside the banks
- r15_clock_root_and_port_registers.rst: the clock root select, port registers at the mean arrival, the requote window and the whole pass
- r16_revision_compare.rst: A0 and B0 compared on the R35c layouts, four faulty B0 inputs, and the duplicate standard-cell shapes of the top GDS
- r17_handoff_views.rst: the hand-off views of R35c, their checks, and the kit cells that the tops' GDS merge drew twice
- r19_mutant_survivors.rst: why no port sees the mutant survivors, every clock gate held open, and the bench's idle AXI4-Lite payloads
- r20_m4w3_macro_geometry.rst: the SRAMs' pin geometry in the slice GDS and the M4 width markers at the top
- r18_flat_timing_and_clock_tree.rst: clock arrivals at every level and flat, the flat check's port reference, the slices' scan inputs in functional mode and flat timing on R35c
- r21_clock_distribution.rst: the clock distribution planned by hand at both levels (R37), the drivers over the straps, the AXI4-Lite chain and the requote window (R38, R39)
- r22_equivalence_and_requote_cone.rst: equivalence in two steps, the requote ready cone kept from hold repair, the abstract's drawn M5 shapes and the release run (R40)
- r23_port_buffer_legalization.rst: B0's AXI4-Lite register off its clock leaf (R42), the ready window and its SLVT padding (R43), a third attempt at the slice's clock budgets (R42s) and the release run (R44)
- r24_coupled_extraction.rst: both tops timed flat with each level's metal in the other's extraction, and the margin that the coupling needs (R45)
- r25_threshold_swaps.rst: the new RTL and B0 outline laid out, threshold swaps on the routed tops judged one corner a session (R46), and the release run (R47)
