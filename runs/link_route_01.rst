Link clock tree and first route
===============================

After the first tree (``link_cts_01.rst``) the link's tree was rebuilt with the
SRAM clock pins on the register tree and the gated banks balanced against the
free registers, and the link was routed and finished (run link-05). The flow
checks the tree against the plan's budget after the final stage::

  group                                                   sinks    min    max   mean
  SRAM                                                        5  193.5  207.7  201.7
  u_staging/g_bank[*].u_queue/g_entry[*].u_gate/u_icg      4288  180.7  202.1  192.0
  ungated                                                  2129  178.5  198.0  189.0
  clock latency: 7548 sinks, 178.5 to 207.7 ps, mean 191.4, spread 29.2
  Error: clock latency: 178.5 to 207.7 ps (spread 29.2) is outside 180 to 230 ps with 30 of spread

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - first tree (link-03)
     - link-05, final
   * - clock latency, link pin to sinks
     - 156 to 357 ps
     - 178.5 to 207.7 ps (budget 180 to 230)
   * - spread within the link
     - 202 ps
     - 29.2 ps (budget 30)
   * - setup WNS / TNS
     - -27 ps after repair
     - +2.6 ps / 0
   * - hold WNS at SS / FF
     - -54.6 ps, repair stopped
     - +20.2 ps / +5.1 ps
   * - hold buffers
     - 7,369, stopped at the limit
     - 5,328, 6.3% of cell area
   * - cells, SLVT share
     -
     - 39,690, 23.9%
   * - global route overflow
     - not run
     - 0
   * - detailed route violations
     - not run
     - 0

The earliest ungated registers sit 1.5 ps below the budget's floor of 180 ps, so
the flow's own check still fails. These figures are the flow's, with its own
parasitics. The sign-off run of the link, its flat timing with the top and its
DRC and LVS have not been run. The run was made while the clock-tree scripts
were still being edited, so it is to be repeated from the landed commit before
its figures are taken as that commit's.

.. image:: link_routed.png
