make signoff from a clean checkout, second attempt (link-11; top stopped)
=========================================================================

``make signoff`` ran from a fresh clone of commit ``13b18a9`` with an empty
``build/`` (a link to an empty folder under ``/var/cache``), started at 13:14
on 2026-12-25. Flow threads: 12 for the link, 10 for the top, 8 for each
sign-off run. The run built link-11 and signed it off; the top's flow was
stopped in detailed routing at 15:17, because its global route had already
missed the clock and setup targets by a wide margin (below). The build and
its logs were lost with the machine on which it ran; the figures here were
copied from the reports while it was up, and the link's recorded figures
from ``runs/signoff.csv`` of that checkout.

Link-11
-------

The link's flow gave a database identical to link-10's (the same file
digests at every stage). Its ECO made threshold voltage swaps only: with no
slew or capacitance violation, ``repair_design`` no longer runs (commit
``13b18a9``), so the two wire buffers of link-10 and the 33-minute route
session that rerouted every tile are gone. Link-11 is link-10 without those
two buffers.

SIGNOFF PASS, 28 checks passed (``signoff run signoff/iqr_link.toml
--record``).

.. list-table::
   :header-rows: 1

   * - figure
     - link-11
     - link-10
   * - setup, SS
     - +8.4 ps
     - +8.3 ps
   * - hold, SS / TT / FF
     - +23.7 / +13.1 / +4.5 ps
     - +23.7 / +12.9 / +4.3 ps
   * - placed cells, cell area, routed utilisation
     - 39,398, 6,144.2 um2, 58.7%
     - 39,400, 6,144.8 um2, 58.8%
   * - IR drop, DRC
     - 0.56%, 0
     - 0.56%, 0
   * - clock latency (mean), skew (sign-off's clock figures)
     - 216.1 ps, 22.3 ps
     - not recorded
   * - power (sign-off workload)
     - 30.61 mW
     - 30.61 mW

Top (stopped)
-------------

The top was built against link-11's views, written with the SDC's derates
(``runs/view_derate_01.rst``). At the tree stage its estimates met the plan
(link pins 240.4 to 241.6 ps, registers 425.3 to 453.3 ps, nominal). The
judge at global route (``5_1_grt_judge.rpt``) read:

- setup WNS -70.5 ps in the functional mode (-73.7 ps after the flow's
  repair at global route), ``car_ready`` into carrier buffer 4's output
  register; hold WNS -25 ps;
- link clock pins 245.7 to 255.6 ps, registers 437.2 to 517.1 ps, SRAMs
  446 to 465 ps (nominal).

Two nets caused it:

- ``clk_trunk_2_net``, the trunk's last net, which feeds the roots of both
  H-trees, is routed on M6 and M7 only (non-leaf clock nets,
  ``MIN_CLK_ROUTING_LAYER``) with double spacing. The global router sent it
  north to y = 167 um and back in a staircase: 153 guides, 35.45 fF of wire
  against 25.84 fF in the run before, and 83.7 ps on the arc of
  ``clk_top_h_west_0`` against 36.4 ps. Every link pin and register came
  later, unevenly.
- one leaf of the column 1 output tree
  (``clkbuf_4_14__f_clk_column_1_outputs_net``) at (205.4, 200.6) um, 25 um
  from its nine flops near the north edge: 178 ps of slew and 59 ps of wire
  at global route.

The M6 corridor between the link row and the SRAMs (y = 145 to 154 um, x =
204 to 343 um) carries the trunk's last net, both H-trees' rows, the
``ring_clk`` groups' feed and the M6 power straps, so a small change in the
placement moves the clock's route there: the preview top built from the same
scripts against link-10's views (below) routed the same nets straight.

Preview top against link-10's views
-----------------------------------

A top built from the scripts of ``13b18a9`` against link-10's views
(written with the derates; ``TOP_CORES`` 10), not a clean run: group padding
put the groups at 397.5 to 420.5 ps after the tree stage and raised all eight
SRAM buffers; at global route setup was -18.8 ps (a hold buffer on the
``car_ready`` enable path), SRAMs 422.7 to 429.3 ps and output registers 442
to 443.6 ps. After routing, the ECO's swap session met setup (-17.68 ps to
met, 59 swaps) and left FF hold at -0.12 ps on a crossbar register's scan
input; its route session was still running when the machine went down, so
this top has no sign-off result.

What follows
------------

The clock's nets above the leaves must route the same way whatever the
placement around them: see the next run's record.
