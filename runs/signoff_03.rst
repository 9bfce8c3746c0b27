make signoff from a clean checkout, third attempt (link-12, top-17)
==================================================================

``make signoff`` ran from a fresh clone of commit ``029888b`` with an empty
``build/`` (a link to an empty folder under ``/var/cache``), started at 23:06
on 2026-12-26, with the Makefile's thread counts (12 for the link's flow, 10
for the top's, 8 for each sign-off run). A development run (top-18) used the
other cores at the same time, so the run's times are longer than the flow's
own.

This commit has the ECO's clock session (``runs/eco_clock_01.rst``) but not the
carrier buffer's kept head word (``runs/top_route_05.rst``), which came after
it.

Link-12
-------

The link's flow gave the same databases as link-11 (``eco/6_final.odb``:
identical SHA-1 digests). SIGNOFF PASS, 28 checks passed (``signoff run
signoff/iqr_link.toml --record``): setup +8.4 ps at SS; hold +23.7 ps (SS),
+13.1 ps (TT), +4.5 ps (FF); cell area 6,144.2 um2; clock latency 216.1 ps,
skew 22.3 ps; power 30.6 mW.

Top-17
------

The top's flow up to the clock tree gave the same database as top-16
(``4_cts.odb``: identical SHA-1 digests, and the same clock latency report).
Its ECO clock session printed the same lines as on top-16's database in
``runs/eco_clock_01.rst`` (link pins 8.7 -> 2.5 ps apart; estimated block
skew 93.9 ps), and its swap session the same result (setup -14.98 ps at SS on
the session's timing). The route session's detailed route, the top's
sign-off and the own checks were still running when this record was first
written; their results follow below once the run ends.
