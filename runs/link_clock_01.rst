Link clock tree balance (link-09)
=================================

Link-08 signed off, but its tree spread 35.2 ps over its 7,520 sinks (203.9 to
239.1 ps at SS, mean 220.0), against the plan's 30 ps, and the new skew budget
gives the link 20 ps. Link-09 is the same netlist and placement (the synthesis
and floorplan databases are byte-identical) with the tree stage changed.

Cause
-----

The latency script groups the sinks by the clock gate above them. At the tree
stage of link-08, with clock wires estimated on M5, the groups read::

  SRAM                                          5   246.0   260.0   255.9
  u_slot_path/u_slot_map/u_row_gate/u_icg      32   224.4   225.1   224.7
  u_staging/g_bank[*].u_queue/g_entry[*]...  4288   223.9   242.3   234.2
  ungated                                    2101   229.7   253.9   241.9
  clock latency: 7520 sinks, 222.7 to 260.0 ps, mean 235.8, spread 37.3

The builder makes one tree below each clock gate and one for the ungated
registers and balances the gates' own clock pins as a separate macro tree, so
the gated subtrees (two levels) came out up to 20 ps ahead of the ungated tree
(five levels). Each SRAM buffer hung beside its nearest leaf, but stood at the
bank's pin, 11 to 37 um away, and put the four banks 15 to 20 ps after the
registers around them. Inside each leaf the sinks agree within 1 ps, so the
spread lies between leaves.

Fix
---

Three changes at the tree stage (``flow/scripts/clock_tree.tcl``, called from
``link_post_cts.tcl``):

- clusters of at most 12 sinks within 25 um (``CTS_CLUSTER_SIZE``,
  ``CTS_CLUSTER_DIAMETER``), which took the ungated tree from 24.3 to 20.7 ps;
- an SRAM buffer more than 5 ps after the median leaf moves up one level,
  beside the parent of its leaf (the four banks; the slot map stays);
- top-down padding: every leaf is aimed at the arrival that 98% of leaves
  reach, each tree cell gets as many BUFx4f pads in front as the earliest leaf
  below it allows (so one pad serves a whole early subtree), and the leaves
  left within a step go to a slower flavour.

Trials on link-08's placement, each judged at the tree stage::

  variant                                           spread   pads
  as link-08                                         37.3 ps     0
  -balance_levels                                    37.3 ps     0
  12-sink clusters                                   30.7 ps     0
  ... with padding at every leaf                     23.5 ps  1,143
  ... with padding top down                          20.3 ps    259
  ... and SRAM buffers raised only when late         14.7 ps    270

The root buffers' RVT flavour, which link-08 needed to keep its earliest sinks
above 180 ps, is gone: the padding holds them up.

Results
-------

.. list-table::
   :header-rows: 1

   * - SS, no derate, the link's own extraction
     - link-08
     - link-09
   * - sinks, through the port's driving cell
     - 203.9 to 239.1 ps
     - 203.7 to 224.1 ps
   * - mean, spread
     - 220.0, 35.2 ps
     - 213.2, 20.3 ps
   * - SRAMs
     - 227.8 to 239.1 ps
     - 209.7 to 219.0 ps
   * - insertion from the pin as the top's tree drives it
     - 211.5 ps
     - 203.3 ps
   * - cells, hold buffers
     - 39,131, 6.4% of cell area
     - 39,326, 6.4%
   * - setup at SS after routing (flow)
     - +9.0 ps
     - -6.1 ps, then 0 after the ECO

The spread is 0.3 ps over the 20 ps share. Detailed routing took 61 minutes
at 8 threads and ended with 0 violations; global route had no overflow.

Setup
-----

With the banks clocked about 15 ps earlier, the write data into bank 1 lost
the same: ``-6.14 ps at u_staging/g_bank[1].u_sram/u_ram/wd_in[48]``, 11
endpoints, at the end of a 41-load enable net. The link now has the top's
threshold voltage ECO as a stage (``make link-eco``); it swapped 17 cells to
faster flavours and left no endpoint under zero at either corner. Sign-off,
the top's views and the own checks read the ECO's database.

The top's insertion target had been the link's mean through the port's
driving cell (220.0 ps), but in the flat analysis the link's pin is driven by
the H-tree's leaf buffer, and the flat clock report put the link's own sinks
196 ps after its pin. The latency script now also gives the mean with the pin
driven by a BUFx12f and the wire to the root buffers counted inside the link,
which the top's tree is built to.
