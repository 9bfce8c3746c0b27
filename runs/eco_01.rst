ECO stage with new cells and an incremental reroute
===================================================

The ECO stage swapped threshold voltage flavours only, so paths with no cell
left to swap stayed open (top-12: a scan input into a crossbar register, 28 pins
over the slew limit, ``scan_in[19]`` with no buffer). An earlier attempt to add
buffers had ended, on top-11, with 288,701 router violations 20% into the first
pass. Its log is gone, but top-09's buffer ECO log shows ``extract_parasitics``
run in the ECO session before the edits, and that rewrites every wire of the
database shorter. Extraction followed by a plain detailed route on the routed
top-12 gave the same effect::

  [INFO RCX-0045] Extract 33761 nets, 305907 rsegs, 305907 caps, 402694 ccs
      Completing 20% with 313954 violations.

The router also reads every net's guide even with no edit at all (313,978
guides, as in the full route), and with the guides cleared on all but 5 nets
its first passes still rework every tile (497 violations after 19 minutes).
This build of the router has no incremental mode, so an ECO route costs most
of a full route's time, whatever the edit.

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

- A copy of top-12 (link-08's views), swaps then the route session: 23 cells
  added or resized (an input buffer at ``scan_in[19]``, 3 slew buffers, 2
  resized buffers, 17 hold buffers) and 46 nets routed again. The router went
  600, 406, 407, 6, 4, 4 and 0 violations over its passes (50 minutes at 4
  threads, 17.0 GB); 33,495 of the 33,731 untouched nets kept their wires.
  The ECO's own timing went from -0.51 ps of setup (SS) and -2.50 ps of hold
  (FF) to +0.16 and +2.92 ps, with 0 slew violations (worst 300.7 ps) and no
  unbuffered input. Sign-off's routing, drc and lvs checks passed on the
  result; its timing checks were not run.
- Link-09: the swap session cleared setup (17 swaps), but a 64-load enable
  net (``u_staging/net2916``, a BUFx10 behind an AND4x1 with 18 loads) stays
  over the slew limit at FF, 0.3449 ns against 0.32 at sign-off. The route
  session added two buffers on it, and its detailed route stood at 873
  violations after the first pass (18 minutes) and 792 after the second (24
  minutes), when it was stopped for time. On top-12 the second and third
  passes also stayed near 400 before the fourth fell to 6, so the link's run
  was most likely stopped before it would have converged.
- Top-14: the route session was killed by the kernel for memory (three
  16 GB sessions at once on this machine). It was not run again, because a
  second pass would not have left time for sign-off in this session.
- The first version of the route session crashed with a segmentation fault in
  ``get_property`` on a path end: OpenSTA frees a search's path ends at the
  next search, and the report read them after one. It now reads them first.

Links and top of record therefore carry the swap session's result only.

In the sign-off run from a clean checkout
------------------------------------------

``make signoff`` of commit ``778181f`` (``runs/signoff_01.rst``) ran both
sessions at both levels:

- Link-10: the swap session made 17 swaps (two SRAM write data paths from
  -2.5 ps to met). The route session then found no slew or capacitance
  violation, but ``repair_design`` still put two wire buffers
  (``u_staging/wire9565``, ``wire9566``, BUFx16f) on the staging unit, and the
  router reworked every tile: 836, 761, 757, 2 and 0 violations over five
  passes, 33 minutes in all at 12 threads. Timing after extraction: setup
  +8.34 ps (SS), hold +4.27 ps (FF), no slew violation. Sign-off passed.
- Top-15: the swap session made 61 swaps (setup at SS from -1.51 ps and hold
  at FF from -3.45 ps to met on its extraction). The route session then put a
  buffer in front of 126 lane inputs, which the flow's hold repair had
  connected straight to delay cells (123 HB1xp67, 3 HB2xp67): the session
  counted only BUF* cells as buffers, where sign-off counts the delay cells
  too. The router started at 434 violations and stopped in its third pass
  with ``[ERROR DRT-1231] Pin g_carbuf\[3\].u_carbuf/g_fifo_entry\[0\].word\[54\]$_DFF_P_/D
  does not have access point``, on a net that the session had not touched,
  which ended ``make signoff``. Commit ``2b8ba55`` counts delay cells as
  buffers. With it, ``make top-eco-run`` ran the swap session again (the same
  61 swaps) and the route session found no cell or net to change, so the swap
  session's database became the result without a router pass.

What is open: a pin without access point after an ECO needs the wires of the
nets around it removed too (a known trap of this router), which the route
session does not do yet; and ``repair_design`` in the route session adds wire
buffers where no slew or capacitance limit is broken.
