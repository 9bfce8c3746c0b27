Top clock tree and hold cells (top-13 trials, top-14)
=====================================================

Top-12 missed the block skew (118.6 ps against 100), the hold-buffer share
(10.43% against 10%), ``ring_clk`` slew (113.7 ps at TT against 60) and the
``rtl`` check. Top-13 is a series of runs on link-08's views, each judged at
global route with ``make top-grt-report`` (``5_1_grt_judge.rpt``: the clock
latencies, functional timing and clock-pin slews with global-route
parasitics). Top-14 takes what they settled and is built against link-09.

Link pins
---------

The flat clock report put ``u_link2`` and ``u_link3`` 15.8 ps after the west
pair. It traced the east half of the H-tree's root net::

  clk_link_h_west_0  A max  86.4  slew 58.1
  clk_link_h_east_0  A max  95.0  slew 78.7

The root net's west half ran straight on M4, but the crossbar's bus held that
row east of the root, so the east half climbed to M5, hopped a dozen times
through M3 and came back, about 100 um against 74. The trunk and H-tree nets
were routed on M2 to M5 (``MIN_CLK_ROUTING_LAYER`` was the platform's M4
floor, and the router went lower still). With ``MIN_CLK_ROUTING_LAYER = M6``
the clock nets above the leaves use M6 and M7 only (M7 demand rose from 1,033
to 6,116 tracks, with no overflow). At global route the four pins now agree
within 0.5 ps (top-13) and 0.4 ps (top-14).

Top sinks
---------

Group padding moves whole groups by about 25 ps a step, so top-12's groups
sat 24 ps apart at the tree stage (426.6 to 450.6 ps). Fine padding from the
link's new procedure now follows it: late SRAM buffers move up a level (carrier
buffers 2 and 3, 22 and 13 ps late), and the early subtrees get BUFx4f pads
and slower leaf flavours, so that the registers sat 13.3 ps apart at the tree
stage. The top's H-tree buffers are then trimmed by flavour until the
registers' mean is within 3 ps of the link pins plus the link's insertion, and
the trunk gains delay while the mean sink is under the planned 410 ps.

The carrier output registers had left their clock gate at RTL freeze, so
``IQR_OUTPUT_OFFSET`` applied to nothing in top-13's first runs, and the
``car_ready`` path found them clocked 18 ps before the mean reference. They now
hang on a tree of their own in each column (``clk_column_N_outputs``), aimed
15 ps after the rest.

``ring_clk``
------------

Top-12's ring tree was grown from the port, and its leaf buffers stood up to
130 um from their registers. One buffer at the centre of the ring sinks did
not serve either, because two groups sit apart: the ring output registers by
the ring ports at x = 540 um and the ring reset synchronizer at x = 424 um, with
the ring node at x = 160 um (top-13, 98.3 ps at SS on the synchronizer). The
sinks are now split by k-means until each lies within 60 um of its group's
centre, and each group gets a buffer and its own tree: three groups of 150, 9
and 2 sinks in top-14, whose worst clock-pin slew at global route is 66.5 ps
at SS.

Hold cells
----------

Hold at FF needs about 85 ps on each of the 520 carrier outputs for the DFE,
and a fraction of that on most scan shift paths. By FF delay per area (20 ps
input slew, 1 fF load, kit tables)::

  HB4xp67_R  46.1 ps  0.102 um2  452 ps/um2
  HB3xp67_R  36.4 ps  0.087 um2  416
  HB1xp67_R  19.0 ps  0.058 um2  326
  BUFx2_R    16.9 ps  0.073 um2  232
  BUFx2_SL   12.0 ps  0.073 um2  165

The platform bars every ``*xp*`` cell, so top-12's repair used BUFx2: 3,799
hold buffers, 276.9 um2 at the tree stage. With the HB cells freed for repair
it used HB4xp67 everywhere (2,719 cells, 277.5 um2), because one cell serves
every endpoint, and most were scan paths that needed a third of its delay.
Each hold buffer is now made as small as its paths' hold margin allows at both
corners: 203.8 um2 at global route in top-13 (448 HB4, 54 HB3, 1,007 HB2,
1,314 HB1 and 45 BUFx2), 26% under top-12.

The DFE's hold offset is now fixed per corner (SS 185, TT 139, FF 111 ps) in
the constraints, so the level and the flat analysis use the same figure; the
flat run had taken 185/410 of its own mean arrival, 4.1 ps more than the
level's at FF.

Global route
------------

.. list-table::
   :header-rows: 1

   * - global route, slow corner, no derate
     - top-13 (link-08 views)
     - top-14 (link-09 views)
   * - link pins
     - 219.1 to 219.9 ps
     - 218.2 to 218.6 ps
   * - top registers
     - 405.6 to 442.6 ps
     - 399.6 to 433.9 ps
   * - SRAMs
     - 417.7 to 423.1 ps
     - 407.3 to 413.1 ps
   * - setup WNS, func
     - -8.1 ps (``car_ready``)
     - -9.2 ps (``car_ready``)
   * - overflow
     - 0
     - 0

What was not done: the ``car_ready`` path still misses at global route, and
the top's earliest registers (those on level-three nets of the column trees,
which also drive buffers) are not padded, since a pad there would delay the
buffers below.
