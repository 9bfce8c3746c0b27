Link routes link-07 and link-08
===============================

Both runs went from synthesis to GDS at 8 threads with the landed scripts.
Link-07 added only the 10% slew margin to link-06, so it kept link-06's
synthesis. Link-08 is the link of record: its synthesis maps register arrays
as the RTL is read and names the flip-flops again before mapping, and the
commit unit's count takes its reset through kit AND gates
(``runs/link_signoff_01.rst`` gives the reasons).

.. list-table::
   :header-rows: 1

   * - figure (flow's own reports, SS unless named)
     - link-07
     - link-08
   * - synthesized cells
     - 34,078
     - 33,467 (arrays mapped early)
   * - setup WNS after CTS / global route / final
     - +2.0 / +3.4 / +5.2 ps
     - +3.2 / +1.4 / +9.0 ps
   * - hold WNS final, SS / FF
     - +22.4 / +4.7 ps
     - +21.3 / +6.7 ps
   * - cells, hold buffers
     - 39,902, 5,488 (6.5% of cell area)
     - 39,131, 5,320 (6.4%)
   * - SLVT share
     - 23.8%
     - 25.5%
   * - global route overflow, detailed route violations
     - 0, 0
     - 0, 0
   * - detailed route time
     - 89 min
     - 65 min
   * - clock latency, link pin to sinks (budget 180 to 230 ps, spread 30)
     - 194.2 to 222.2 ps, mean 207.1, spread 28.0
     - 203.9 to 239.1 ps, mean 220.0, spread 35.2

Sign-off of link-07 under a scratch configuration passed every check except
``rtl``, which still found link-06's unpaired registers, and ``record``. The
slew misses of link-06 were gone (``electrical`` 13 of 13).

Link-08's tree came out 13 ps later than link-07's and misses the plan's link
budget: its five SRAM clock pins sit at 227.8 to 239.1 ps and the gated queue
entries spread from 205.4 to 233.5 ps, where link-07 had 206.6 to 221.6 and
197.4 to 222.2. The tree scripts are the same, so the new synthesis moved the
placement of the queue entries and the SRAM clock branch. The flow's check::

  clock latency: 7520 sinks, 203.9 to 239.1 ps, mean 220.0, spread 35.2
  Error: clock latency: 203.9 to 239.1 ps (spread 35.2) is outside 180 to 230 ps with 30 of spread

The top was built for link-06's mean of 206.5 ps, so with link-08 its own
registers stand about 13 ps earlier than planned against the link's sinks.
The next link run rebalances the SRAM branch; the top then follows the new
mean through ``TOP_LINK_INSERTION``.
