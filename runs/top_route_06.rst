Top-23: one global route over every net, on top-22's tree-stage database (probe)
================================================================================

Run: top-23, a probe, not a flow run. It read top-22's ``4_cts.odb`` (a
development build of ``e45c4e2`` against link-13's views, with the H-tree rows
to the link clock pins single spaced) and ran the flow's own first global
route, ``pin_access`` and ``global_route`` with the flow's
``GLOBAL_ROUTE_ARGS`` (``-congestion_iterations 30
-congestion_report_iter_step 5 -verbose``), in one call over every net and
without the clock-first hook, 6 threads. The flow's repair steps after the
route were not run. The global route judge (``flow/iqr_top/grt_report.tcl``)
then read the result. A second probe ran the same on top-19's tree-stage
database, where every H-tree row is double spaced.

Cause
-----

On link-13's outline the clock-first hook did not end: its second pass, the
incremental route of 36,007 signal nets around the routed clock nets, ran
85 minutes on top-19 and more than 11 on top-22 (``runs/signoff_04.rst``).
The router itself routes the clock nets ahead of the signals within one call
(``GRT-0019 Found 1095 clock nets``), and where the clock nets do not fit it
removes one clock rule and runs its congestion iterations again
(``GRT-0273``), 30 iterations each time.

Result
------

Top-22's database, single route::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_carbuf\[1\].u_carbuf\/fifo_clk\[1\]
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_carbuf\[1\].u_carbuf\/fifo_clk\[2\]
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_xbar\/switch_clk\[2\]
  Total          6398172        635335            9.93%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 00:16:37

No overflow. The three rules removed are the tree builder's own root rules
of two carrier buffer FIFO clocks and one crossbar switch clock; every
hand-built clock net kept its rule. The judge (nominal, SS, before repair)::

  links      slow    210.6   211.5   212.4 (1.8)
  srams      slow    410.2   415.8   420.7 (10.5)
  registers  slow    404.8   418.5   444.7 (39.9)
  setup WNS -14.4 ps, TNS -846.3 ps; hold WNS -4.9 ps
  clock route clk_trunk_2_net              half perimeter  144.1 um, global route  149.3 um, ratio 1.04

Every hand-built clock net (trunk, H-trees, ring clock feed) lies within 6% of
its half perimeter, so the detour that the hook was written for
(``runs/clock_route_01.rst``: ``clk_trunk_2_net`` at ratio 1.49 on top-16) did
not come back. The worst setup paths are ``car_ready`` into the carrier
buffers (-14.4 ps) and the worst hold the crossbar into a carrier buffer SRAM
(-4.9 ps), both before the flow's repair at global route.

Top-19's database (every H-tree row double spaced), the same single route: the
router removed the rules of ``clk_link_h_1_net`` and ``ring_clk_h_1_net``, two
of the H-tree rows along link-13's north edge, and was still in its
congestion iterations when the record was written. That locates the cause as
before: the double-spaced rows do not fit there.

Fix
---

``flow/iqr_top/post_cts.tcl``: the H-tree rows to the link clock pins
(``clk_link_h_*``, ``ring_clk_h_*``) keep the default rule; the trunks and the
top's own H-tree stay double spaced. ``flow/iqr_top/config.mk``: no global
route hook, so the flow's global route is the single call judged here. Both go
into the next clean run, which is the first full run with them.
