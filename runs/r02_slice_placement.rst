===========================
R02 Slice placement timing
===========================

The slice was floorplanned at 61.9% utilization (cells at their scan-twin
size, taps and macros over the core), placed with scan flip-flops and clock
gates, and timed at SS with 5% OCV, 19 ps setup uncertainty and ideal
clocks. The stage goal is a worst slack of -32 ps (5% of the period).

Results
=======

The first and second placements are compared in the table below.

=====================  ============  ============
Figure                 First         Second
=====================  ============  ============
Worst slack (ps)       -51.6         -13.7
Total negative (ps)    -19,749       -588
Failing endpoints      many          119
Utilization after      63.0%         63.0%
=====================  ============  ============

Worst paths of the first placement::

    u_lanes.g_group[3].u_lane.heat_gain_s5[4] -> ...g_strike[0].gamma_scaled_s6[15]   -33.5
    u_gamma_product.partial_s5[5][6]        -> u_gamma_product.product_s6[36]       -33.0
    ...g_strike[2].gamma_scaled_s6[1]       -> ...g_strike[2].heat_term_s7[8]       -32.1

Cause and fix
=============

The lane gain products (16 by 8 bits) and the quantity products were each
done in one cycle, and chains of full-adder cells took about 180 ps of the
601 ps path. The RTL was restructured: the own-series Greek select became a
one-hot select, the quantity was split into 3-bit slices with registered
partial products, the lane products were reordered, the gains were copied
locally per lane group and the decay shift of the forwarded row was
precomputed. The second placement met the stage goal.

The worst remaining group is the width-multiplier sum and saturation
(``width_s8``, 58 endpoints), followed by the intensity decay and the
accumulate loop's write data into the SRAM (-3.9 ps).

Not checked
===========

Hold, the clock tree, routing and the fast corner were not run. Both
placements ran on the working RTL of the slice while it was being changed,
between the commits that added it and its timing rework.
