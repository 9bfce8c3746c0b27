ECO stage with new cells and an incremental reroute
===================================================

The ECO stage swapped threshold voltage flavours only, so paths with no cell
left to swap stayed open (top-12: a scan input into a crossbar register, 28 pins
over the slew limit, ``scan_in[19]`` with no buffer). An earlier attempt to add
buffers had ended, on top-11, with 288,701 router violations 20% into the first
pass, because the detailed router was given every net's guide after a global
route of the whole design, not of the changed nets; it was stopped there.

The stage now has a second session (``flow/scripts/eco_route.tcl``) after the
swaps: buffers at inputs that reach logic directly, ``repair_design`` for slew
and capacitance, setup repair, a buffer at each endpoint that still misses
hold in either mode, then legalisation of the new and resized cells alone
(every other cell locked), ``global_route -start_incremental`` and
``-end_incremental`` around the edits, removal of the wires of every net
whose pins changed, detailed route, fill and extraction. The swap session also
moves the drivers of pins within 10% of the slew limit to a faster flavour.

Runs
----

- A copy of top-12: 23 cells added or resized, 45 nets routed again, 0 router
  violations, 51 minutes in all, most of it the detailed router's first pass,
  which visits every tile even with 45 nets to route.
- Link-09: the swap session cleared setup (17 swaps), but a 64-load enable
  net (``u_staging/net2916``, a BUFx10 behind an AND4x1 with 18 loads) stays
  over the slew limit at FF, 0.3449 ns against 0.32 at sign-off. The route
  session added two buffers on it, but its detailed route stood at 873
  violations after the first pass (18 minutes) and 792 after the second (24
  minutes), and was stopped. The router's log was not read further; the cause
  is open.
- Top-14: the route session was killed by the kernel for memory (three
  16 GB sessions at once on this machine). It was not run again, because a
  second pass would not have left time for sign-off in this session.
- The first version of the route session crashed with a segmentation fault in
  ``get_property`` on a path end: OpenSTA frees a search's path ends at the
  next search, and the report read them after one. It now reads them first.

Links and top of record therefore carry the swap session's result only.
