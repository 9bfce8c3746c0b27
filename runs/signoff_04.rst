make signoff from a clean checkout, fourth attempt (link-13, top-19)
===================================================================

The RTL of this run has the frame's page held from position 0, the half word
of a carrier without slots dropped and counted, and the scheduler's report
order by runs. A fresh clone with an empty ``build/`` (a link to an empty
folder under ``/var/cache``) ran ``make link-eco`` at commit ``0bc4214`` from
14:12, which already held the link's RTL and constraints of the final commit.
When the tests and the scheduler's last change had landed, the clone was
fast-forwarded to commit ``0d88944`` (changes in ``rtl/iqr_sched*``, ``tb/``,
``doc/``, ``model/``, ``design.json``, the bench list of
``designs/iqr_link.json``, ``flow/top.mk`` and
``flow/scripts/clock_latency.tcl``, none of them an input of the link's flow)
and ``make signoff`` ran from 15:50 with the Makefile's thread counts (12 for
the link's flow, 10 for the top's, 8 for each sign-off run). Make found the
link's flow up to date except the GDS merge, which it ran again, and ran the
link's ECO again, with the same result.

Link-13
-------

The link's flow took 14:12 to 15:44, detailed route 0 violations. Its ECO
changed nothing (``eco: no cell or net changed; eco_swap.odb is the result``).

SIGNOFF PASS, 28 checks passed (``signoff run signoff/iqr_link.toml
--record``), 16:16.

.. list-table::
   :header-rows: 1

   * - figure
     - link-13
     - link-12
   * - setup SS / TT / FF (func)
     - +8.9 / +226.5 / +264.6 ps
     - +8.4 ps (SS)
   * - hold SS / TT / FF (func)
     - +26.1 / +14.5 / +6.6 ps
     - +23.7 / +13.1 / +4.5 ps
   * - cells (placed), cell area
     - 39,438, 6,145.1 um2
     - 39,398, 6,144.2 um2
   * - outline
     - 128.68 by 128.68 um, 16,558.5 um2
     - 128.6 by 128.6 um, 16,536.2 um2
   * - power, IR drop
     - 30.7 mW, 0.60%
     - 30.6 mW
   * - mutants (all / control)
     - 93.3% / 95% (survivors 1, 15, 109)
     - 96.7% / 95%
   * - coverage, lines / branches
     - 99.25% / 99.25%
     -

``designs/iqr_link.json`` still listed the bench's twelve runs of before the
new tests, so this sign-off ran neither ``ring_reset_page`` nor
``move_half_word``, and its mutants check left the gather's ``seen`` flag of
carrier 3 stuck at 1 (survivor 1). With the list made the top's (commit
``bbeaafe``), the link's sign-off on the same database, from a clone of that
commit with its own output folder (``build/signoff/iqr_link_bench12``): SIGNOFF
PASS, 29 checks passed; mutants 96.7% / 95%, survivors 15 (the design review's
M1) and 109 (M4); bench 16 of 16.

Link clock tree
^^^^^^^^^^^^^^^

``make link-clock-latency`` misses the plan's budget, which the check now
holds at 20 ps of spread::

  clock latency: 7535 sinks, 213.7 to 235.3 ps, mean 225.3, spread 21.6
  clock latency from the pin, driven as by the top's tree: 205.1 to 226.7 ps, mean 216.8
  Error: clock_latency.tcl, 125 clock latency: 213.7 to 235.3 ps (spread 21.6) is outside 180 to 230 ps with 20 of spread

Link-10 read 206.7 to 228.9 ps (spread 22.2). The tree step padded its leaves
to 252.8 to 268.6 ps at the tree stage. The miss stands in
``signoff/pending`` under ``link-clock-latency``. The top is built to the mean
of the second line less 7 ps (209.8 ps), and its ECO's clock session now takes
the latest (226.7 ps, plus 1) in place of a fixed 222 ps.

Top-19
------

The top's flow ran beside the link's sign-off from 15:58. Synthesis,
floorplan, placement and the tree stage finished (``4_cts.odb``; the tree
stage's padding put the top's registers 4.5 ps from their target, the mean
register 2.3 ps from it). Repair after the tree ended at setup -31.9 ps on
three endpoints (``u_link0/scan_en``, TNS -47.8 ps) and hold -8.2 ps (a carrier
output register of ``g_carbuf[3]``), from 3,368 hold misses and -50 ps on the
carrier outputs before it.

Global route did not converge. Its hook routes the clock nets alone first, and
that pass, which took seconds on top-16's database, needed extra iterations
and two removed clock rules::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_link_h_1_net
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_link_h_0_net

It then ended with no overflow, and the signal nets' incremental route,
which took seconds on top-16's, was still running on one thread after 85
minutes, with no output since ``clock first: 36007 signal nets routed around
the clock routes``. The run was stopped there at 17:44. The top has no routed
database, no sign-off and none of the own checks.

Cause
^^^^^

Probes on copies of the tree-stage database, each a global route of three
congestion iterations with congestion allowed, outside the run:

.. list-table::
   :header-rows: 1

   * - probe
     - overflow (M6, M7)
     - time
   * - as built
     - 336 (213, 115)
     - 53 s
   * - routing grid's origin moved by 0.07, 0.28 or 0.35 um
     - 336 (213, 115)
     - 59 s
   * - link obstructions 0.08 um lower at the north edge
     - 336 (213, 115)
     - 50 s
   * - no double spacing on any of the 148 clock nets that have it
     - 0
     - 15 s
   * - no double spacing on the 24 H-tree nets (``clk_link_h_*``,
       ``ring_clk_h_*``) only
     - 0
     - 28 s
   * - the four links 0.08 um lower (north edge at 135.08 um, as link-10's)
     - 0
     - 17 s
   * - the four links 0.27 um lower (one row)
     - 0
     - 18 s

The flow's own global route without the hook showed the same rounds of extra
iterations and removed clock rules. What no longer fits are the double-spaced
clock nets (the trunk and the H-tree rows, which run on M6 and M7), near the
links' north edge: link-13 is 0.08 um taller than link-10, so its edge stands
at 135.16 um, against 135.08 um. Moving the routing grid's origin and trimming
the link's obstructions left every figure exactly as before, which suggests
that neither change reached the router, so those two probes neither confirm
nor exclude a routing cell cut by the link's edge.

Fixes tried
^^^^^^^^^^^

Three fixes were tried in development builds of the top against link-13's
views, each with 10 flow threads, and none closed it:

.. list-table::
   :header-rows: 1

   * - build
     - change
     - global route
   * - top-20
     - the link row one row lower (south strip 5.13 um, die 547.452 by
       206.280 um)
     - the clock nets alone in 25 s, one clock rule removed (a crossbar row
       clock); the signals then failed with ``GRT-0232`` (routing congestion
       too high), 319 congested cells along the south strip (y 5 to 10 um),
       whose rows hold the lane port buffers and had lost one row
   * - top-21
     - the band's M6 straps 0.108 um higher (offset 0.621)
     - the clock nets alone in 88 s with seven clock rules removed
       (``clk_link_h_3``, ``ring_clk_h_0``, ``_1`` and ``_3``, two carrier
       buffer FIFO clocks and a crossbar row clock)
   * - top-22
     - the 24 H-tree rows to the link pins single spaced (the same placement
       as top-19)
     - the clock nets alone in 32 s, three clock tree root nets' rules
       removed; the signals' incremental route had not ended after 11
       minutes and was stopped

All three changes were taken back (commits ``acbe779``, ``faf0908`` and
``d652192``). Top-22 shows that the clock nets are not the whole story: with
them routed cleanly, the hook's incremental route of the signals still does
not end, while the probes' single global route of every net, with the H-tree
rows single spaced, ended without overflow in 28 s. The next step is to judge,
at global route, the flow's single route (without the clock-first hook) with
the H-tree rows single spaced, and the hook's signal pass with a limit on its
congestion iterations, before a full run.

Not run
-------

Top-19's detailed route, ECO, sign-off and the own checks (flat timing, clock
report, check-targets, scan shift and four-state runs of the final netlists)
were not reached, and the hand-off was not rebuilt.
