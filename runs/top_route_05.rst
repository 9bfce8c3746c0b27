Top-18: the carrier buffer's head word kept, and the ECO's clock session (development run)
=========================================================================================

Run: top-18, a development checkout of commit ``c9d578c`` (``029888b`` and the
carrier buffer's kept head word), built from synthesis to GDS against
link-11's views (the same link database as link-12 of the clean run of
``029888b``, identical digests), with 4 and 5 flow threads where the clean
flow uses 10. Not a clean run: the figures below name the step that made
them. Sign-off ran on the swap session's database (``signoff run
signoff/iqr_top.toml``, 3 cores).

Cause
-----

Top-16's sign-off missed setup at SS on ``car_ready`` (-13.5 ps). Its path
went from the port through the pop's enable tree into a multiplexer gate that
sat beside the FIFO entries, and from there 30 um back to the output register
(top-16 sign-off, SS)::

     1    6.6587    0.0434    0.0720    1.3124 v g_carbuf[1].u_carbuf/_1860_/Y (OA211x2_ASAP7_75t_SL)
     1    0.6330    0.0339    0.0221    1.3345 ^ g_carbuf[1].u_carbuf/_1861_/Y (AOI21x1_ASAP7_75t_SL)
                                       -0.0135   slack (VIOLATED)

Synthesis had merged the pop into the head word's four-way multiplexer
(``fifo_data[fifo_read_ptr]``), so the late signal entered at the far end of
the register's input cone. Placement put ``_1860_`` at y = 172.8 um beside the
FIFO entries' registers (171 to 172 um) and the output register at 203.0 um.

Fix
---

``rtl/iqr_carbuf.sv``: the head word is a net of its own with ``(* keep *)``,
so that it is formed from registers alone a cycle ahead of ``car_ready``, and
only the pop's select is left beside each output register. The function is
unchanged: the sign-off bench (16 of 16 items, both levels), ``ring-hold``,
coverage (3 of 3, both levels) and mutants (``make coverage mutants``) pass on
the new RTL. The top's synthesized carrier buffer grew from 187.2 to 191.7 um2
(synthesis statistics).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-16 (``4104b68``)
     - top-18 (``c9d578c``)
   * - global route: setup WNS, TNS (func SS, judge)
     - -36.9 ps, -6,092.5 ps
     - -20.4 ps, -906.5 ps
   * - global route: hold WNS
     - +8.5 ps
     - +5.7 ps
   * - global route: link pins (nominal, SS)
     - 229.8 to 230.4 ps
     - 227.8 to 228.5 ps
   * - global route: worst clock pin slew (SS)
     - 62.3 ps
     - 86.2 ps (``u_reset_sync_core``)
   * - detailed route
     - 0 violations
     - 0 violations (1 h 37 min at 5 threads)
   * - ECO clock session
     - (not run)
     - link pins 2.9 ps apart, no swap; 5 early chains to RVT; one output stage (column 3) to RVT; estimated block skew 92.8 ps
   * - ECO swap session, setup SS
     - -32.5 -> -13.1 ps
     - -6.3 -> met (43 swaps)
   * - ECO swap session, hold FF
     - -8.4 ps -> met
     - -2.2 ps -> met
   * - sign-off verdict
     - SIGNOFF OPEN, 28 passed; open: ``slack``
     - SIGNOFF FAIL, 26 passed; failed: ``electrical``, ``levels``; open: ``slack``
   * - sign-off ``slack``
     - OPEN, setup -13.5 ps (50 endpoints)
     - OPEN, setup -0.047 ps (1 of 11,014 endpoints, ``car_ready[6]`` into carrier buffer 6's ``car_data[40]``); setup +66.5 TT, +97.1 FF; hold +17.8 SS, +8.5 TT, +3.5 FF
   * - sign-off ``electrical``
     - pass
     - FAIL: 30 pins over 0.32 ns at FF (worst 0.336 ns, ``u_regs/net6427``: a BUFx10 in SLVT driving 99 loads, 96 fF at FF, 0.314 ns at SS)
   * - sign-off ``levels``
     - pass
     - FAIL: the link's sign-off (link-11's, reused here) says PASS but predates ``rtl/iqr_carbuf.sv``; a clean run signs the link off again on the same RTL
   * - sign-off ``clocks`` (slew at TT at most 60 ps), ``drc``, ``lvs``, ``routing``, ``ir``, ``gatesim``, ``mutants``
     - pass
     - pass (DRC took 107 minutes on 3 cores)
   * - cell area, power (sign-off)
     - 4,333 um2, 167.8 mW
     - 4,336.1 um2, 167.6 mW
   * - flat clock report: skew, insertion
     - 103.1 ps (missed), 447.8 ps
     - 92.8 ps (met), 446.2 ps
   * - flat timing
     - setup -13.5 ps SS; hold +1.9 ps FF
     - setup -0.0 ps SS (the same endpoint); hold met at SS and FF in both modes, worst +3.5 ps at FF

The ECO sessions time the flow's extraction. On the swap session's database
the route session read the same endpoint at +3.14 ps, sign-off at -0.047 ps:
sign-off extracts again with its own via resistances. The ECO's setup margin
is now 6 ps (was 3).

Route session
-------------

The route session (``flow/scripts/eco_route.tcl``, 4 threads) found the 30
slew violations at FF and ran ``repair_design``, which split the net with one
buffer (``u_regs/load_slew10947``, BUFx16f in RVT); setup stood at +3.14 ps on
its own timing, above its margin of 3 ps, so ``repair_timing`` changed
nothing. Its detailed route ended with 0 violations and no DRT-1231 (82
minutes at 4 threads); 31,750 of 32,026 unchanged nets kept their wires. Its
own timing after the route: setup +1.22 ps at SS, hold +2.60 ps at FF, no slew
or capacitance violation.

``signoff run signoff/iqr_top.toml --only slack,electrical`` on that result
(its own ``--out``)::

  FAIL  electrical   13 of 14 items passed, 159 s
          fail pending/*: nothing fails under the pending row iqr_top:electrical: remove the row
  FAIL  slack        42 of 43 items passed, 159 s
          fail pending/*: nothing fails under the pending row iqr_top:slack: remove the row
  figures: period_ns=1 setup_slack_ns=0.002507 hold_slack_ns=0.003143

Setup is +2.5 ps and hold +3.1 ps over every mode and corner, and no pin
breaks a slew or capacitance limit: the two rows were closed by this run, and
are removed from ``signoff/pending``.

The own checks on that run's outputs (``runs/clock_report_top18.txt`` and
``runs/flat_timing_excerpt_top18.txt`` are these; on the swap session's
database the clock report read 92.8 ps and flat setup -0.0 ps):

- ``clock-report``: skew 92.9 ps over every sink of the block (met),
  insertion 446.2 ps.
- ``flat-timing``: PASS. Setup +2.5 ps at SS (carrier ports), hold +3.1 ps at
  FF, in both modes; the lanes into the links +10.7 ps or more at FF. The
  ``flat-timing`` row is removed from ``signoff/pending``.
- ``check-targets``: PASS. Hold buffers 6.42% of the link's cell area, 6.19%
  of the top's, 6.38% in all; SLVT 25.19% of the link's cells, 22.49% of the
  top's (30,997 cells), 24.75% in all. The other checks (DRC, LVS, routing,
power, the bench and the rest) were not run on the route session's result;
they passed on the swap session's database above, from which it differs by
one buffer and the wires of 278 nets.

Open
----

- The full sign-off of the route session's result (DRC above all, since the
  router rewired 278 nets) was not run; nor the link's sign-off on the new RTL,
  which ``levels`` needs. A clean ``make signoff`` of the current commit does
  both.
- The clock pin slew at global route rose to 86.2 ps at SS on the two
  reset synchroniser registers; sign-off's ``clocks`` check (TT) passes.
- This run used 4 and 5 flow threads, so a clean run of the same commit at 10
  threads will not reproduce its databases.
