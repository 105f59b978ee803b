=======================================
R37: clock distribution planned by hand
=======================================

Both levels now carry a clock distribution built by script instead of by the
tree builder, as doc/plan.rst (Clock distribution) describes. Before this
run the core clock reached the top's port registers at a mean of about
626 ps at SS (run R34d), and most of the tops' misses came from it: the
``rq_tready`` window of about 2 ps, port skew at the hedge registers, and
setup inside the band. Figures below are at SS unless stated, by the
router's extraction (``extract_parasitics``, one rules file for every
corner) with only the SS Liberty loaded, and by sign-off where named.

Cause
=====

The slice's tree builder grew an H-tree six stages deep above its 66 clock
gates and two more below each gate (``ICGx1`` driving a ``BUFx24`` and a
leaf), so its registers sat at 271 to 292 ps behind the pin and its SRAM
clock pins at 310 to 342 ps. At the top the ``clk`` pin's own wire ran
137 um up the rowless channel before the first buffer (about 130 ps), the
root select (an RVT ``AO22x2``) drove that tree, and the tree builder
balanced the top's registers against the slices' latest register. A first
try of the planned band tree, with the tree builder still building the
top's tree, put the top's registers eleven stages below the select at
575 ps by estimate.

Fix
===

- Slice: every clock gate is copied once per cluster of at most 20
  registers within 20 um, and each copy (``ICGx4``) drives its cluster.
  Ungated registers stand behind ``BUFx4`` and each SRAM behind a
  ``BUFx16f`` over an M5 strap, at the gates' level. Leaf (``BUFx16f``),
  branch and root (``BUFx24``) drivers stand at their clusters' centroids.
  Pin, root and branch nets have double width and spacing on M5 and M6.
- Slice views: the views stage writes the mean arrival over the slice's
  registers and SRAM clock pins beside each corner's Liberty.
- Top: four short rows at the channel's foot hold a ``BUFx24`` beside each
  clock pin, the trunk runs on M6 and M7 at double width and spacing to the
  root selects (now SLVT) at the middle of the band. The core select drives
  an H to the four slice pins and a binary band tree that halves its span
  at four levels, above leaf drivers, gate copies and buffers as in the
  slice. The side that comes out early against the slice pins plus the
  slice's mean insertion gets ``BUFx12`` stages at its head (one on the top
  side in both revisions).
- A0's north strip loses its rows before placement. With rows there the
  placer put hedge report registers beside the north pins, 150 um from the
  band tree, and a path into them read -176 ps after the tree.

Results
=======

Clock arrivals before and after are listed in the table below. The slice
figures are taken with the slice's own constraints (driving cell on the
pin), and the figure in brackets from the view's ideal pin, as the top
uses it.

=====================================  =====================  =======================
Figure at SS                           Before (R34d, R35c)    After (R37)
=====================================  =====================  =======================
Slice registers, min / mean / max      271 / 280 / 292 ps     197 / 224 / 236 ps
Slice SRAM clock pins                  310 to 342 ps          217 to 241 ps
Slice spread, registers and SRAMs      70 ps                  44 ps
Slice mean insertion from the view     not written            193 ps (TT 151, FF 128)
Top ``clk`` pin to select output       about 130 ps           96 ps
Top registers, mean A0 / B0            about 626 ps           410 / 404 ps
Top registers, min to max A0 / B0      not measured           387-427 / 375-428 ps
Slice pins A0 / B0                     about 340 ps           203 / 201 ps
=====================================  =====================  =======================

The slice misses its plan's aims of 200 ps mean and 30 ps spread with the
pin's driving cell (224 ps, 44 ps), and meets the mean from an ideal pin
(193 ps). Its own routed slack is +13.2 ps setup and +7.1 ps hold by the
router. Copies sized to their clusters were tried and did not narrow the
spread (51 ps), so one size stays.

Sign-off on the new tops, ``--only slack,clocks`` (run R37, layouts of
commit 195d4bb), gave the items below.

=====================  =================================  =================================
Check                  A0                                 B0
=====================  =================================  =================================
Setup, func SS         -1.4 ps, 3 ends (``rq_tready``)    -9.1 ps, 13 ends (``rq_tready``)
Hold, all modes        pass                               pass (+0.7 ps, shift FF)
Port skew              pass                               pass
Other clock items      pass                               pass
=====================  =================================  =================================

Before, at R35c, A0 missed setup by 36.1 ps at 104 ends and port skew by
15.8 ps, and B0 missed setup by 53.5 ps at 727 ends, hold by 4.0 ps and
port skew by 7.9 ps. The port skew rows are removed from signoff/pending.

Requote window
==============

In B0 at SS the reference register that sign-off picks at the mean arrives
at 410.7 ps late and 351.1 ps early, and the ready-path registers at
351.5 ps early and 407.2 ps late. Setup leaves the path from the pin
640 - 416 - 59.2 - 19 - 18.8 = 127 ps, and hold in shift mode asks for at
least 56.1 + 8 + 8.3 = 72 ps, so the window is about 55 ps at SS, against
about 2 ps in R34d. At FF hold asks for 48 ps of FF path. The ready-path
registers come out about 20 ps before the mean at SS and 12 ps after it
at FF once routed, although the tree stage set them within 1.4 ps of the
mean at both corners by estimate. The hold padding that FF then needs
makes 13 SS paths up to 9.1 ps too long. This miss stays in
signoff/pending.

R38 and R39
===========

Three more faults came out of the whole runs on the new trees, each fixed
at its cause.

- The slice's root buffer, a ``BUFx24`` at the centre of its sinks, dropped
  1.69% of VDD through the rails to its nearest strap (slice run R38a,
  before the fix), against the slice's 1% share. Every leaf, branch and
  root driver of both levels, and the band tree's nodes, now stand on the
  row site over the nearest M5 strap, and the slice reads 0.87% again. The
  slice's whole run R38 on these layouts is SIGNOFF PASS (setup +14.4 ps,
  hold +8.2 ps, mean clock arrival 205 ps at SS by sign-off, drop 0.87%).
- The chain that brings the AXI4-Lite registers to the core registers'
  mean compared arrivals that held ``axil_clk``'s 50 ps source latency,
  so it came out two or three stages short. After routing the AXI4-Lite
  registers were clocked 50 to 65 ps before the core registers at SS, and
  hold repair padded the scan paths between the two trees with chains of
  up to 600 ps at SS, which then failed setup in A0's whole run R38
  (-15.7 ps). Each tree is now counted from its own pin, and the chain
  took three stages in A0 and two in B0.
- With LVT leaf buffers the routed ``rq_tready`` registers came out about
  17 ps before the mean at SS and 12 ps after it at FF. RVT leaf buffers
  moved this by a few picoseconds only, and the miss at ``rq_tready``
  varies from run to run between passing and -17 ps at SS, with the path
  padded for FF hold. It stays in signoff/pending.

The clock entry rows at the channel's foot changed the free M7 tracks at
the south edge, so the south pins west of the clocks moved in both
revisions alike (doc/pin_map.rst is regenerated, and the revision
comparison passes).

Not run or open
===============

- The whole sign-off runs on these layouts are recorded in runs/runs.rst.
- The top's arrivals at TT and FF were not measured by this script.
- Balancing below the band tree's taps by load (review case R3-4) is not
  done.
- About 4,300 hold buffers are inserted at each top after the tree, against
  a few hundred with the tree builder's tree, mostly on shift paths between
  neighbouring registers under different gate copies.
