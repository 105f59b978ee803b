=====================
R04 First bench run
=====================

The self-checking testbench, written from the interface specification, ran
its twelve runs against the first complete RTL through the sign-off bench
check (Verilator).

Results
=======

Six of the twelve runs passed. The figures are listed below.

=====================================  ==========  ======
Figure                                 Measured    Goal
=====================================  ==========  ======
fills_per_kcycle (workload)            1999        2000
requote_latency_cycles (uncontended)   12          14
same_underlying_fills_per_kcycle       876         1000
=====================================  ==========  ======

The failing runs were ``same_underlying``, ``forwarding``, ``epochs``,
``limits``, ``axil_reset`` and ``reset_min``. Example lines::

    BENCH ERROR edge 379: uncontended fill 14 transferred 14 cycles after acceptance, expected 12
    BENCH ERROR edge 407: back-to-back fill on port 0 stalled for 2 cycles
    BENCH ERROR edge 1197: request mismatch for fill 578 (... epochs 1..1): ... matches epoch 0

Diagnosis
=========

Back-to-back fills on one slice stalled for one or two cycles while hedge
reports were in flight, because the hedge credits covered only the pipeline
and not the reports waiting for the north port. The stalls delayed fills past
the 12-edge latency and broke back-to-back accumulation. Intensity mismatches
followed the delayed fills. After an AXI4-Lite reset and a new enable, the
epoch counter restarted, while the specification keeps it running until the
next core reset.

Each miss was listed in tb/pending with its figure, and the RTL was changed
at the cause (see the top-level RTL history).
