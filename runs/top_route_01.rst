Top route, first pass
=====================

Run top-09 took the top through routing, fill and GDS with the hand-built clock
tree, the ``scan_en`` tree and the scaled DFE hold offset. Global route had no
overflow, and detailed route ended with no markers after 48 minutes. The link
was represented by views of its placed database with a modelled clock insertion
of 205 ps, not by its routed views, so these figures must be redone once the
top is rebuilt against the routed link (whose tree measures 178.5 to 207.7 ps).

.. list-table::
   :header-rows: 1

   * - mode and corner (extracted, propagated clocks)
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - func SS
     - -16.8 / -16.9
     - -5.4 / -7.5
   * - func FF
     - +119.2 / 0
     - -14.4 / -282.9
   * - shift SS
     - +254.5 / 0
     - +5.7 / 0
   * - shift FF
     - +535.4 / 0
     - -2.6 / -3.8

.. list-table::
   :header-rows: 1

   * - clock (slow corner, no derate)
     - top-09
     - plan
   * - link clock pins
     - 187 to 194 ps, matched within 7.1 ps
     - 140 to 230 ps, within 10
   * - top registers' mean against link pins + 205 ps
     - 5.9 ps under
     - within 15
   * - SRAM clock pins' mean
     - 12.1 ps over
     - within 15
   * - latest sink
     - 430 ps
     - 460 at most
   * - spread of the top's registers
     - 63 ps
     - 50 over the whole block

Hold buffers are 4,788, 7.8% of the top's cell area, down from 10.5% in top-07
after the DFE offset scaled with the corner. The setup miss is ``car_ready``
(685 ps into the cycle) into the carrier buffers' output clock-gate enables and
FIFO counters. The hold misses are about 30 SRAM write-data pins of carrier
buffers 3 and 4 at FF and two link ``scan_in`` pins at SS. A KLayout DRC of an
earlier route was stopped after 72 minutes, and none was run on top-09. The
scripts of this run were still being edited and are not in the landed commit,
so the run is recorded here and not yet reproducible from it.
