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

Top-12
------

Top-12 rebuilt the top from synthesis against link-08's views (128.6 um
outline, insertion 220.0 ps from the link's latency report). At the tree stage
the link clock pins stood at 233.2 to 235.4 ps and the top's registers at a
mean of 439.0 ps, 15.3 ps before the link's sinks (budget 15), since one more
delay buffer would have overshot by 17.3 ps. Global route had no overflow, and
detailed route ended with 0 violations after 42 minutes at 6 threads.

The ECO stage swapped 148 cells. Its first version extracted parasitics in its
own session, and ``extract_parasitics`` dropped the router's patches from the
database it wrote. Sign-off then found 2,800 corner-spacing and end-of-line
markers on M2 to M6 and six wires missing from the GDS. It now reads the final
report's SPEF instead, and ``routing`` and ``lvs`` pass.

.. list-table::
   :header-rows: 1

   * - top-12, sign-off (top with the link's views)
     - figure
   * - setup, func SS
     - -0.3 ps, one endpoint (``car_ready[3]`` into carrier buffer 3's output register)
   * - hold, func and shift FF
     - -1.8 ps, one endpoint (``scan_in[18]`` to a crossbar register's scan input)
   * - clock slew at TT
     - 113.7 ps on 17 ``ring_clk`` pins of the top's ring node (limit 60)
   * - data slew at SS
     - 28 pins over 0.32 ns, worst 360.6 ps
   * - rtl
     - 522 of 4,949 registers differ; the top's synthesis lacks the link's renaming
   * - routing, DRC (0 judged), LVS, IR drop (1.68%), crossings, bench, coverage,
       mutants (30 of 30, 19 of 20), gatesim, equiv, levels, sdc, constrained
     - pass

Flat, with both levels' sign-off SPEF (``make flat-timing``): SS setup +3.7 ps
and hold +9.2 ps, FF hold -4.1 ps on carrier output ports, every boundary met
(worst +0.4 ps into ``u_link2`` at FF). The clock report gives 440.2 ps of
insertion and 118.6 ps of skew against 100; the routed H-tree puts
``u_link2`` and ``u_link3`` 15.8 ps after ``u_link0`` and ``u_link1``, and the
top's own sinks spread 62 ps.

.. image:: top_routed.png
