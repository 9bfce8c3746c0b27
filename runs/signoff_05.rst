Top of the current RTL: top-24 from the clean checkout's build, and top-25
==========================================================================

The clean checkout of ``runs/signoff_04.rst`` (a fresh clone with an empty
``build/``, ``make link-eco`` from commit ``0bc4214``, then ``make signoff``
of ``0d88944``) had signed off link-13 and stopped in the top's global route
(top-19). Its build folder was kept. For top-24 the checkout was
fast-forwarded to ``6acdff5`` (no global route hook, the H-tree rows to the
link pins single spaced), the top's build was emptied (``make top-clean``),
and ``make signoff`` ran again from 20:45 on 2026-12-27 with the Makefile's
thread counts (12 for the link's flow, 10 for the top's, 8 for each sign-off
run). Its ECO stage was then stopped and run again at ``50d3160`` and
``c272448``, as below, so top-24 is not one uninterrupted ``make signoff``.

Link-13, again
--------------

``make link-eco`` gave link-13's database again (the ECO's swap session made
9 swaps on a -2.77 ps setup miss and its route session changed nothing).
SIGNOFF PASS, 28 checks, with the full bench list (``signoff run
signoff/iqr_link.toml --record`` at ``6acdff5``): setup +8.9 ps at SS, hold
+6.6 ps at FF, cell area 6,145.1 um2, 30.7 mW, mutants 96.7% / 95%. The 29
checks of the earlier run on the same database counted ``record``, which
compares figures when ``--record`` is not given. Its clock latency report
misses the plan as before (``signoff/pending``).

Top-24: the flow
----------------

Synthesis and placement gave the same database as top-22 (``3_place.odb``
SHA-1 ``b89e661e``), and the tree stage the same as top-22's (``4_cts.odb``
``2ec3deab``), so the global route repeated the top-23 probe
(``runs/top_route_06.rst``): no overflow, the router's clock pass removing
the rules of the same three tree-builder root nets, 8 min 58 s of routing
at 10 threads, 13 min 13 s for the stage with its repair (39 buffers for
22 slew and 4 capacitance misses, 80 hold buffers, setup left at -50.5 ps on
``u_link0/scan_en``, which the flow's constraints leave free and both
sign-off modes hold). Detailed route: 32 min 47 s, no violation.

Top-24: the ECO
---------------

The first ECO clock session (``6acdff5``) padded the top's earliest groups
three rounds and moved the top's latest sink from 433.5 to 455.9 ps: one
padding chain, ``clk_pad_clk_column_2_registers``, held both early registers
and the core reset synchronizer, whose clock pins sit 95 um from their leaf
buffer. The estimated block skew rose from 97.8 to 111.5 ps. The run was
stopped in its route session. ``50d3160`` takes back a padding swap that
makes the top's latest sink later::

  eco clock: clk_pad_clk_column_2_registers_0 kept LVT, the top's latest late arrival would move 433.5 -> 439.1 ps
  eco clock: padding round 1, 5 chains below 341.5 ps, 4 buffers to RVT, 1 kept; top sinks 339.1 to 433.5 ps
  eco clock: estimated block skew 94.5 ps (goal 96.0)

The swap session then made 87 swaps and ended with no endpoint below zero at
SS or FF on its own timing (73 setup misses before, worst -24.84 ps on
``g_carbuf[6].u_carbuf/fifo_read_ptr[1]``). The route session added or
resized 19 cells, stopped once on DRT-1231 (``u_xbar/g_switch[6].word[18]``
``SE``), destroyed that net's wires and routed again, and ended after 64
iterations and 2,562 s with 422 Metal Spacing markers: clock nets against
the rails on M1 and M2 beside their pins, present from the first iteration
on, where the base route of the same wires had none. The cause is not found.
``c272448`` makes such a session keep the swap session's database, as two
DRT-1231 stops already did; in this run that step (``eco_swap.odb`` copied
to ``6_1_fill.odb``, ``eco_in.sdc`` to ``6_1_fill.sdc``) was done by hand
with the session's own commands, since its route had already run, and the
make's last step (``do-6_report do-gds``) followed.

Top-24: sign-off
----------------

``signoff run signoff/iqr_top.toml --record`` at ``c272448``: SIGNOFF FAIL,
28 passed; failed: ``clocks``::

  fail slew/func/TT: 99.939 ps (at most 60), u_reset_sync_core/reset_n$_DFF_PN0_/CLK; 2 of 5411 pins over
  fail slew/shift/TT: 99.939 ps (at most 60), u_reset_sync_core/reset_n$_DFF_PN0_/CLK; 2 of 5411 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - top-24 (sign-off)
   * - setup SS / TT / FF (func)
     - +0.9 / +69.4 / +102.9 ps
   * - hold SS / TT / FF (both modes)
     - +17.8 / +9.5 / +2.2 ps
   * - clock latency, skew (sign-off's own figures, top only)
     - 382.4 ps, 46.9 ps
   * - clock slew
     - 99.9 ps at two pins (limit 60): failed
   * - DRC, LVS, routing, IR, gatesim, mutants, bench, coverage, levels
     - pass; IR 1.71% (12.0 mV)
   * - cells, cell area, power
     - 36,202 placed, 4,994.2 um2, 168.7 mW

The two pins are the core reset synchronizer's (``u_reset_sync_core/stage``
and ``reset_n``), 95 um from their leaf buffer
``clkbuf_4_6_0_clk_column_2_registers_net`` (at 321.1, 142.8 um; the
registers at 410.7 to 412.1, 137.7 to 138.2 um). The next farthest clock
sinks on the tree-stage database lie 50 to 74 um from their buffers, and
passed. ``f0d466b`` gives registers more than 80 um from their clock buffer
a repeater halfway (top-25).

The route session's markers
---------------------------

Both databases written out as DEF (``write_def``) and compared on one marked
net, ``clk_column_3_registers_net`` (rule ``CTS_NDR_54``): in the swap
session's database, the base route's, the M1 and M2 segments at the register
pins are ``TAPER``, so the rule's double spacing gives way at the pins; in the
failed session's database the same pin's M2 segment has no ``TAPER``, and its
M1 and M2 shapes stand at the rule's spacing from the rails, which the cell
row does not leave. Why the session's route does not taper there is not
found. Layer use over all nets is the same in both (M1 109,626 and 109,629
segments, M2 373,087 and 373,011, M6 5,463 and 5,352).

Top-25: the repeater
--------------------

A development checkout of ``f0d466b`` (``/work/dev25``, its own ``build/``)
took copies of top-24's build up to placement and link-13's databases, views
and sign-off folder (the copies' digests equal the originals', and the
sources' dates were set back so that the flow reran nothing before the tree),
and ran ``make top-after-link-run`` and ``make signoff-top-run`` from the
tree stage: 10 flow threads, 8 for sign-off, beside top-24's own checks.

- Tree: ``clock tree: clk_far_0 at (366.3, 140.4) um drives 2 registers of
  clknet_4_6_0_clk_column_2_registers_net: u_reset_sync_core/stage$_DFF_PN0_,
  u_reset_sync_core/reset_n$_DFF_PN0_``, no other repeater. 5 min 49 s.
- Global route: no overflow, the same three root rules removed; 17 min 46 s
  for the stage. Detailed route: no violation, 34 min 42 s.
- ECO clock session: link pins 8.0 -> 3.5 ps apart; the two synchronizer
  registers behind the repeater are now the top's latest sinks, 441.3 ps
  (the next, carrier 3's output registers, 434.4 ps), so the block's
  estimated skew is 103.9 ps (goal 96) and the output stages got no RVT
  buffer: ``clk_pad_clk_column_3_outputs_0 kept LVT, skew would be 103.9 ps,
  setup -19.60 -> -12.96 ps``. 44 padding buffers went to RVT, one chain
  (``clk_pad_clk_column_2_registers``) was held.
- Swap session: 135 swaps; 72 setup misses at SS before (worst -21.02 ps),
  3 after: -3.56 ps at ``g_carbuf[7].u_carbuf/car_data[26]``, -1.48 ps at
  ``car_data[25]`` and ``car_data[46]``; hold met at both corners.
- Route session: 35 new or resized cells; its detailed route read 571
  markers after the first iteration and 435 after the second, then stopped
  on DRT-1231 at the same pin as top-24's (``u_xbar/g_switch[6].word[18]``
  ``SE``) and started again. That is top-24's course, which ended in the
  fallback after 64 iterations, so the session was stopped there and the
  fallback that ``c272448`` scripts was done by hand (``eco_swap.odb`` to
  ``6_1_fill.odb``), then ``do-6_report do-gds`` and the sign-off.

Top-25: sign-off
----------------

``signoff run signoff/iqr_top.toml --record`` in the development checkout at
``f0d466b``: SIGNOFF FAIL, 28 passed; failed: ``slack``::

  fail setup/func/SS: -0.00631 ns (at least 0), car_ready[7] to g_carbuf[7].u_carbuf/car_data[26]$_DFFE_PP_/D; 10 of 11814 endpoints miss, by 0.02416 ns in all

``clocks`` passed (worst clock slew 48.2 ps against 60).

.. list-table::
   :header-rows: 1

   * - figure
     - top-25 (sign-off)
   * - setup SS / TT / FF (func)
     - -6.3 / +64.6 / +102.0 ps
   * - hold SS / TT / FF (both modes)
     - +14.9 / +8.5 / +2.4 ps
   * - clock latency, skew (sign-off's own figures, top only); clock slew
     - 386.6 ps, 49.4 ps; 48.2 ps
   * - DRC, LVS, routing, IR, gatesim, mutants, bench, coverage, levels
     - pass; IR 1.71% (12.0 mV)
   * - cells, cell area, power
     - 36,224 placed, 4,996.3 um2, 168.7 mW

The miss is the margin that the route session would have added (its 35 cells)
and the output stage's delay buffer that the clock session held back for the
skew estimate. The project's own checks were not run on top-25.

Pin access in the route session (probe)
---------------------------------------

The flow's global route stage runs ``pin_access`` before routing; the route
session did not, and left the access points of the base route, while cells
had moved, been resized or been added. A copy of the session with
``pin_access`` (default arguments, 151 s) after the edits and ahead of the
incremental global route, run on top-25's ECO inputs in a scratch folder (6
threads): the router's first iteration read 11,473 markers, as a fresh route
does (the base route read 11,712 and ended with none), against 571 without
it. The route then ended with no marker (3,026 s), every net routed again, and
the session's own timing read setup +1.61 ps at SS (``car_data[38]`` of
carrier buffer 6) and hold met at both corners, 7 hold buffers and 35 new or
resized cells in all. That database was not signed off. The route session
now runs ``pin_access`` first.
