Top routes top-11 and top-12, and the ECO stage
===============================================

Top-11 took the top to GDS with the carrier buffer's output register on a
plain enable (the fix for top-09's -16.8 ps on the output gate's enable),
against link-06's views and a link insertion of 206.5 ps. Global route had no
overflow, and detailed route ended with 0 violations after 59 minutes at 6
threads. The tree put the link clock pins at 232.7 to 234.5 ps and the top's
registers at a mean of 437.3 ps against the planned 440.2 ps.

Timing in the functional mode at SS, from the project's timing script on the
final database (both corners loaded)::

  setup: worst slack -8.58 ps, total negative slack -225.91 ps, 11600 endpoints
  hold: worst slack -4.58 ps, total negative slack -4.58 ps, 11553 endpoints

The setup misses are all ``car_ready`` into the carrier output registers: the
pop enable fans out to 64 flops through a BUFx16f with 40 ps of wire, and those
registers are clocked 60 ps before the top's mean. The hold misses are the
first scan flop of chain 16 behind ``scan_in[16]``, a link lane input, and
carrier output registers fed by the FIFO words.

ECO stage
---------

A first hold ECO inserted buffers and rerouted incrementally. On top-09 the
incremental global route left one overflow, and on top-11 the detailed router
took every net's guide and reported 288,701 violations 20% into its first
pass, so it was stopped. The stage now swaps cells on failing paths between
threshold voltage flavours, which share footprint and pins: faster cells for
setup, slower ones for hold where setup keeps a 10 ps guard. Only the GDS is
written again. Its first version read the constraints before the parasitics,
so its port budgets did not follow the tree and it saw -19.5 ps where the
timing script saw -8.6; it now reads them in sign-off's order.

.. list-table::
   :header-rows: 1

   * - top-11, func mode (link-08 views)
     - before the ECO
     - after (109 swaps)
   * - setup WNS / TNS at SS
     - -8.58 / -225.9 ps
     - -2.11 / -13.0 ps
   * - hold WNS at SS
     - -4.58 ps
     - -4.60 ps (``scan_in[16]`` to chain 16's first flop)
   * - hold WNS / TNS at FF
     - -9.41 ps, 32 endpoints
     - -9.42 / -13.7 ps, 4 endpoints

The remaining hold misses start at input ports whose path has no cell that a
swap can slow (a BUFx16f already in RVT). They need a buffer, which the
stage does not insert.

Top-11 was built for a link outline of 129.1 um. Link-08, synthesized anew,
came out at 128.6 um, so top-11's wires no longer meet the link's pins, and
the top is rebuilt as top-12 from synthesis against link-08's views and its
measured insertion of 220.0 ps.
