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
the session's timing). The route session's detailed route stopped with
DRT-1231 twice, on the same pins as in top-16's ECO (``u_xbar/g_switch[0]
.word[10]/SE``, then ``g_carbuf[7]`` FIFO entry 2 ``word[28]/SI``), after
which the session kept the swap session's database, as it now does::

  eco: detailed route stopped with DRT-1231 twice, last on g_carbuf\[7\].u_carbuf/g_fifo_entry\[2\].word\[28\]$_DFF_P_/SI; this session's 14 new or resized cells are dropped, and eco_swap.odb is the result

SIGNOFF OPEN, 28 passed; open: ``slack`` (``signoff run signoff/iqr_top.toml
--record``)::

  fail setup/func/SS: -0.012165 ns (at least 0), car_ready[1] to g_carbuf[1].u_carbuf/car_data[17]$_DFFE_PP_/D; 24 of 11014 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - top-17 (sign-off)
   * - setup SS / TT / FF (func)
     - -12.2 / +67.3 / +103.7 ps
   * - hold SS / TT / FF (func)
     - +15.3 / +10.7 / +3.2 ps
   * - DRC, LVS, routing, IR, clocks, gatesim, mutants, levels
     - pass
   * - cell area, power
     - 4,333.1 um2, 167.8 mW
   * - clock latency, skew (sign-off's own figures, top only)
     - 391.0 ps, 40.7 ps

This commit lacks the carrier buffer's kept head word, so ``car_ready`` stays
short by about as much as in top-16 (-13.5 ps); top-18 shows the change
(``runs/top_route_05.rst``).

Own checks
----------

The clock report was run by hand from the clean checkout on the run's
sign-off outputs (``make clock-report`` with its own output file), while
``make signoff`` went on with ``make -j3 -k own-checks``:

- ``clock-report``: PASS. Skew over every sink of the block 93.9 ps (limit
  100, met; 103.1 ps in top-16, 101.8 ps in the run of record), insertion
  443.6 ps (limit 595). By level: links 83.9 to 84.3 ps each, the top's own
  sinks 93.9 ps (349.6 ps earliest early, 443.6 ps latest late). The report is
  ``runs/clock_report_top17.txt``.

The run's own checks (``make -j3 -k own-checks``), as far as they had come
when this record was written:

- ``xcheck`` RTL (top) and link netlist: PASS. ``scan-shift``: PASS at both
  levels.
- ``clock-report``: PASS (the same figures as above).
- ``check-targets``: PASS. Hold buffers 6.42% of the link's cell area, 6.44%
  of the top's, 6.42% in all; SLVT 25.19% of the link's cells, 21.82% of the
  top's, 24.65% in all.
- ``flat-timing``: FAIL on setup only: -12.2 ps at SS in the functional mode
  on the carrier ports (``car_ready``, as the top's sign-off); hold met at SS
  and FF in both modes, worst +3.2 ps at FF; the lanes into the links +9.1 ps
  or more at FF.
- ``xcheck-netlist-top`` (the top netlist's four-state run, about 52 minutes)
  was still running; its result is not claimed.
