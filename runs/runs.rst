====
Runs
====

Each run that decided something is listed below, with its stage and main
figures. Setup figures are at SS with 5% OCV and ideal clocks, and SRAM
timing rests on typical-only views, so every timing figure here is an
estimate until sign-off. Hold, overflow and DRC are not measured before
routing.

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
=====  ==========  ============  =====================  ========  =========  ======  ========  =====  ===========

Runs marked "working" ran on RTL that was being changed between commits.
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
