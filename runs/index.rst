Runs
====

One row per flow run that reached a stage. Timing is at the slow corner with
scan flops, the 5% derate (10% on SRAMs) and 30 ps of setup uncertainty. Runs
before the clock tree use ideal clocks. Area is standard-cell area without
macros, taps or fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - link-01
     - link
     - placement (depth 16, fixed 130.7 um outline)
     - -8.3
     -
     -
     - not run
     - not run
     - 33,342
     -
     - ``link_place.rst``
   * - link-02
     - link
     - placement (depth 8)
     - -17.2
     - -128
     - -1.6
     - not run
     - not run
     - 32,848
     - 5,417
     - ``link_place.rst``
   * - link-03
     - link
     - clock tree, stopped in hold repair
     - -27
     -
     - -54.6
     - not run
     - not run
     -
     -
     - ``link_cts_01.rst``
   * - link-04, and CI of ``5f402d6``
     - link
     - placement (depth 8, staging RTL revised)
     - +11.0
     - 0
     - -0.2
     - not run
     - not run
     - 32,757
     - 5,423
     - ``link_place.rst``
   * - link-05
     - link
     - finished (routed, filled, GDS)
     - +2.6
     - 0
     - +20.2 (SS), +5.1 (FF)
     - 0
     - 0
     - 39,690
     - 6,167
     - ``link_route_01.rst``
   * - top-05
     - top
     - placement (stand-in scheduler)
     - -119.3
     - -172.7
     - -95
     - not run
     - not run
     - 22,287
     - 3,448
     - ``top_place_and_tree.rst``
   * - top-06
     - top
     - clock tree (stock builder), stopped in hold repair
     - -262
     -
     - -172
     - not run
     - not run
     -
     -
     - ``top_place_and_tree.rst``
   * - top-07
     - top
     - global route (stand-in scheduler, own tree)
     - -26.6
     -
     - -19.8
     - 0
     - not run
     -
     - 4,340
     - ``top_place_and_tree.rst``
   * - top-08
     - top
     - placement and tree (real scheduler)
     - -6.7 (re-timed with the functional scan budget; -129.6 before)
     - -6.7
     -
     - not run
     - not run
     -
     -
     - ``top_place_and_tree.rst``
   * - top-09
     - top
     - finished (routed, filled, GDS), against the placed link's views
     - -16.8 (func SS)
     - -16.9
     - -5.4 (SS), -14.4 (FF)
     - 0
     - 0
     -
     -
     - ``top_route_01.rst``
   * - link-06
     - link
     - finished; whole sign-off run: FAIL (gatesim, rtl, crossings, electrical, record)
     - +3.3 (sign-off)
     - 0
     - +21.1 (SS), +5.5 (FF)
     - 0
     - 0
     - 39,792
     - 6,175
     - ``link_signoff_01.rst``
   * - link-07
     - link
     - finished; sign-off under a scratch configuration: all but rtl and record pass
     - +5.2
     - 0
     - +22.4 (SS), +4.7 (FF)
     - 0
     - 0
     - 39,902
     - 6,182
     - ``link_route_02.rst``
   * - link-08
     - link
     - finished; **SIGNOFF PASS**
     - +9.0 (sign-off)
     - 0
     - +21.3 (SS), +6.7 (FF)
     - 0
     - 0 (sign-off)
     - 39,131
     - 6,100
     - ``link_route_02.rst``
   * - top-10
     - top
     - stopped in placement for the carrier buffer RTL change
     -
     -
     -
     -
     -
     -
     -
     -
   * - top-11
     - top
     - finished against link-06's views; ECO stage; outline left behind by link-08
     - -8.6 (func SS), -2.1 after the ECO
     - -226, -13 after the ECO
     - -4.6 (SS), -9.4 (FF) after the ECO
     - 0
     - 0
     - 32,632
     - 4,463
     - ``top_route_02.rst``
   * - top-12
     - top
     - finished against link-08; ECO stage; whole sign-off run: OPEN items listed
     - -0.3 (sign-off, func SS)
     - -0.3
     - -1.8 (sign-off, FF)
     - 0
     - 0 (router); sign-off routing passes
     - 32,720
     - 4,469
     - ``top_route_02.rst``
   * - top-13
     - top
     - global route, five trials of the tree stage on link-08's views
     - -8.1 (func SS, ``car_ready``)
     - -170
     - +8.2 (flow, both corners)
     - 0
     - not run
     -
     -
     - ``top_clock_01.rst``
   * - link-09
     - link
     - finished and ECO (tree stage rebalanced; same netlist and placement as link-08)
     - -6.1 (flow, SS), 0 after 17 swaps
     - -31, 0 after the ECO
     - +16.2 (SS), +1.3 (FF) (flow)
     - 0
     - 0 (router)
     - 39,326
     - 6,136
     - ``link_clock_01.rst``
   * - top-14
     - top
     - finished against link-09; swap ECO (19 swaps); sign-off run: slack and levels fail
     - -6.1 (sign-off, func SS, ``car_ready``)
     - -18
     - met (sign-off, every corner and mode)
     - 0
     - 0 (router)
     - 30,296
     -
     - ``top_route_03.rst``
   * - link-10
     - link
     - make signoff from a clean checkout of ``778181f``: finished, ECO (17 swaps, 2 wire buffers), sign-off PASS
     - +8.3 (sign-off, SS)
     - 0
     - +23.7 (SS), +4.3 (FF) (sign-off)
     - 0
     - 0 (router and sign-off)
     - 39,400
     - 6,145
     - ``signoff_01.rst``
   * - top-15
     - top
     - the same run, against link-10's views: finished, ECO (61 swaps), sign-off PASS
     - +3.7 (sign-off, func SS)
     - 0
     - +19.9 (SS), +3.3 (FF) (sign-off)
     - 0
     - 0 (router and sign-off)
     - 30,530
     - 4,329
     - ``signoff_01.rst``
   * - link-11
     - link
     - make signoff from a clean checkout of ``13b18a9``: finished, ECO (swaps only, no route session), sign-off PASS; the same database again from ``6785be7`` (sign-off PASS, 28 checks)
     - +8.4 (sign-off, SS)
     - 0
     - +23.7 (SS), +4.5 (FF) (sign-off)
     - 0
     - 0 (router and sign-off)
     - 39,398
     - 6,144
     - ``signoff_02.rst``
   * - top (second clean run)
     - top
     - the same run, against link-11's views: stopped in detailed route after the judge at global route
     - -70.5 (global route, func SS, ``car_ready``)
     - -13,787
     - -25.0 (global route)
     - 0
     - not run
     -
     -
     - ``signoff_02.rst``, ``clock_route_01.rst``
   * - top-16
     - top
     - development run against link-11's views, clock nets routed first (``4104b68``): routed, ECO swap session (41 setup and 40 hold swaps; the route session stopped by hand after two DRT-1231 retries), sign-off OPEN on ``slack``
     - -13.5 (sign-off, func SS, ``car_ready``)
     - -238
     - +17.8 (SS), +1.9 (FF) (sign-off)
     - 0
     - 0 (router and sign-off)
     - 30,636
     - 4,333
     - ``clock_route_01.rst``, ``top_route_04.rst``
   * - link-12
     - link
     - make signoff from a clean checkout of ``029888b``: finished, ECO (swaps only, no route session), sign-off PASS (28 checks); the same databases as link-11 (identical digests)
     - +8.4 (sign-off, SS)
     - 0
     - +23.7 (SS), +4.5 (FF) (sign-off)
     - 0
     - 0 (router and sign-off)
     - 39,398
     - 6,144
     - ``signoff_03.rst``
   * - top-18
     - top
     - development run of ``c9d578c`` (carrier buffer's head word kept, ECO clock session) against link-11's views, 4 and 5 flow threads: routed, ECO clock and swap sessions, sign-off FAIL (``electrical`` at FF, ``levels`` from the reused link sign-off; ``slack`` open)
     - -0.047 (sign-off, func SS, ``car_ready``); -20.4 at global route
     - -0.05
     - +17.8 (SS), +3.5 (FF) (sign-off)
     - 0
     - 0 (router and sign-off)
     -
     - 4,336
     - ``top_route_05.rst``, ``eco_clock_01.rst``
   * - top-17
     - top
     - the same run, against link-12's views: finished, ECO clock session (9 swaps) and swap session, route session stopped twice on DRT-1231 and kept the swap session's database, sign-off OPEN on ``slack``
     - -12.2 (sign-off, func SS, ``car_ready``)
     -
     - +15.3 (SS), +3.2 (FF) (sign-off)
     - 0
     - 0 (router and sign-off)
     -
     - 4,333
     - ``signoff_03.rst``
   * - link-13
     - link
     - make signoff from a clean checkout of ``0d88944`` (frame page held from position 0, half word dropped at a frame without its carrier): finished, ECO changed nothing, sign-off PASS (28 checks; 29 again with the full bench list of ``bbeaafe``); clock latency 213.7 to 235.3 ps, spread 21.6 ps (missed)
     - +8.9 (sign-off, SS)
     - 0
     - +26.1 (SS), +6.6 (FF) (sign-off)
     - 0
     - 0 (router and sign-off)
     - 39,438
     - 6,145
     - ``signoff_04.rst``
   * - top-19
     - top
     - the same run, against link-13's views (scheduler's report order by runs): tree stage finished; global route did not converge (the clock nets alone needed two clock rules removed, the signals' incremental route ran 85 minutes) and the run was stopped; the double-spaced clock nets do not fit near link-13's north edge, 0.08 um higher than link-10's
     - -31.9 (after the tree, ``u_link0/scan_en``)
     - -47.8
     - -8.2 (after the tree)
     - 336 after 3 congestion iterations (probe)
     - not run
     -
     -
     - ``signoff_04.rst``
   * - top-20
     - top
     - development build of ``eb5fd99`` against link-13's views (link row one row lower, south strip 5.13 um), 10 flow threads: global route failed, ``GRT-0232`` on congestion along the south strip
     -
     -
     -
     - GRT-0232 (319 congested cells, y 5 to 10 um)
     - not run
     -
     -
     - ``signoff_04.rst``
   * - top-21
     - top
     - development build of ``a24a820`` against link-13's views (the band's M6 straps 0.108 um higher), 10 flow threads: the clock nets routed alone lost seven clock rules; stopped in the signals' route
     -
     -
     -
     - not reached
     - not run
     -
     -
     - ``signoff_04.rst``
   * - top-22
     - top
     - development build of ``e45c4e2`` against link-13's views (the H-tree rows to the link pins single spaced), 10 flow threads: the clock nets routed alone in 32 s; stopped after 11 minutes in the signals' incremental route
     -
     -
     -
     - not reached
     - not run
     -
     -
     - ``signoff_04.rst``
   * - top-23
     - top
     - probe on top-22's tree-stage database: the flow's first global route as one call over every net, without the clock-first hook, 6 threads, no repair: no overflow in 16.6 minutes (three tree-builder root rules removed), hand-built clock nets within 6% of their half perimeter, link pins 210.6 to 212.4 ps; on top-19's database (rows double spaced) the same call removed the rules of two H-tree rows and was stopped in its iterations
     - -14.4 (global route, before repair, ``car_ready``)
     - -846
     - -4.9 (global route, before repair)
     - 0
     - not run
     -
     -
     - ``top_route_06.rst``
   * - top-24
     - top
     - make signoff of ``6acdff5`` on the clean checkout's build (link-13 again, top from synthesis), ECO stage again at ``50d3160`` (padding kept from the latest sinks) and ``c272448`` (route session's 422 markers: the swap session's database kept): finished, sign-off FAIL on ``clocks`` (two reset synchronizer clock pins at 99.9 ps of slew, TT)
     - +0.9 (sign-off, func SS)
     -
     - +17.8 (SS), +2.2 (FF) (sign-off)
     - 0
     - 0 (router and sign-off)
     - 36,202
     - 4,994
     - ``signoff_05.rst``
   * - top-25
     - top
     - development checkout of ``f0d466b`` from top-24's placement and link-13 (far-sink repeater): finished, ECO clock and swap sessions, route session stopped on top-24's course and its fallback done by hand, sign-off FAIL on ``slack`` (``car_ready[7]``), ``clocks`` passed
     - -6.3 (sign-off, func SS, ``car_ready``)
     -
     - +14.9 (SS), +2.4 (FF) (sign-off)
     - 0
     - 0 (router and sign-off)
     - 36,224
     - 4,996
     - ``signoff_05.rst``
   * - top-26
     - top
     - development checkout of ``34c9436`` (the purge) against link-13, from synthesis: tree stage finished, switch registers of four carriers stretched by global placement, every group and the link pins about 25 ps later than top-24's; stopped in global route
     -
     -
     -
     - not run
     - not run
     -
     -
     - ``signoff_06.rst``
   * - top-27
     - top
     - probe on top-26's global placement with the switch registers pulled to their gates (``e74b0a1``): tree stage finished, groups and link pins as top-24's; stopped before global route
     -
     -
     -
     - not run
     - not run
     -
     -
     - ``signoff_06.rst``
   * - link-14
     - link
     - make signoff from a fresh clone of ``34c9436``, fast-forwarded to ``e74b0a1`` before the top's flow (a top placement script only): the same database as link-13 (ECO: 9 swaps, route session changed nothing), sign-off PASS (28 checks)
     - +8.9 (sign-off, SS)
     - 0
     - +26.1 (SS), +6.6 (FF) (sign-off)
     - 0
     - 0 (router and sign-off)
     - 39,438
     - 6,145
     - ``signoff_06.rst``
   * - top-28
     - top
     - make signoff from a fresh clone of ``34c9436``, fast-forwarded to ``e74b0a1`` before the top's flow (switch registers pulled to their gates): finished, ECO route session clean after ``pin_access`` (1,902 s), sign-off PASS (29 checks); flat insertion 445.2 ps, skew 95.8 ps
     - +0.1 (sign-off, func SS, ``car_ready[6]``)
     - 0
     - +18.0 (SS), +2.7 (FF) (sign-off)
     - 0
     - 0 (router and sign-off)
     - 37,253
     - 5,156
     - ``signoff_06.rst``
   * - link-15
     - link
     - make signoff from a fresh clone of ``8c416c4``: the same database as link-13, sign-off PASS (28 checks), ``--release`` PASS (29 checks)
     - +8.9 (sign-off, SS)
     - 0
     - +26.1 (SS), +6.6 (FF) (sign-off)
     - 0
     - 0 (router and sign-off)
     - 39,438
     - 6,145
     - ``signoff_07.rst``
   * - top-29
     - top
     - make signoff from a fresh clone of ``8c416c4``: a new netlist and layout, ECO route session clean (2,262 s), sign-off FAIL on clock slew (60.7 ps at TT on 5 pins of carrier buffer 7, limit 60); flat insertion 444.4 ps, skew 98.0 ps
     - +3.0 (sign-off, func SS, ``car_ready[3]``)
     - 0
     - +18.8 (SS), +2.6 (FF) (sign-off)
     - 0
     - 0 (router and sign-off)
     - 36,988
     - 5,140
     - ``signoff_07.rst``
   * - top-30
     - top
     - probe: top-29's swap database through the route session with the clock leaf step (two leaf buffers moved to their sinks), ``signoff --only clocks,slack``: clock slew met (50.9 ps), hold FF -1.0 ps on one scan path from carrier buffer 7 into carrier buffer 6
     - +6.8 (sign-off, func SS)
     - 0
     - +7.5 (SS), -1.0 (FF) (sign-off)
     - 0
     - 0 (router)
     -
     -
     - ``signoff_07.rst``
   * - top-31
     - top
     - the purge change: top from synthesis in the build of the clean run of ``8c416c4`` at ``a765feb`` (32,586 synthesized cells), ECO route session clean with one clock leaf moved, sign-off FAIL on hold (FF -8.7 ps at ``car_data[59]`` of carrier buffer 3, output hold -2.3 ps on 8 ``car_data`` ports) and on two stale pending rows; clock slew met
     - -24.1 (final report, before the ECO)
     - -498 (final report)
     - -8.7 (FF, sign-off)
     - 0
     - 0 (router)
     -
     -
     - ``signoff_08.rst``
   * - link-16
     - link
     - make signoff from a fresh clone of ``6744689``, fast-forwarded to ``88c065f`` during the link's route: the same database as link-13, sign-off PASS (28 checks), ``--release`` PASS (29 checks)
     - +8.9 (sign-off, SS)
     - 0
     - +26.1 (SS), +6.6 (FF) (sign-off)
     - 0
     - 0 (router and sign-off)
     - 39,438
     - 6,145
     - ``signoff_08.rst``
   * - top-32
     - top
     - the same make signoff: top-31 again up to the ECO, whose route session put 38 hold buffers on short branches and ahead of ``car_data`` outputs and ended clean (2,273 s), sign-off PASS (29 checks), ``--release`` PASS (30 checks), clock slew 48.5 ps; flat insertion 445.0 ps, skew 94.5 ps
     - +9.0 (sign-off, func SS, ``car_ready[1]``)
     - 0
     - +15.0 (SS), +2.7 (FF) (sign-off)
     - 0
     - 0 (router and sign-off)
     - 39,081
     - 5,353
     - ``signoff_08.rst``
