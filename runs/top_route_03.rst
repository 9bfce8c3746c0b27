Top-14: routed against link-09, ECO and sign-off
================================================

Top-14 is the top with the tree, hold and constraint changes of
``top_clock_01.rst``, built against link-09's views (an insertion target of
196.3 ps, link-09's 203.3 ps from the pin less 7). The views written from
link-09's ECO database are identical to those the top was built with.

Global route had no overflow. Detailed route took 49 minutes at 6 threads
and ended with 0 violations. The flow's final report read -0.17 ps of setup.
The swap ECO then read, with the final report's parasitics::

  eco: before, setup slow: 5 endpoints below zero, worst -5.48 ps
  eco:   -5.48 ps at g_carbuf[6].u_carbuf/car_data[33]$_DFFE_PP_/D
  eco: before, hold fast: 7 endpoints below zero, worst -3.48 ps
  eco:   -3.48 ps at g_carbuf[4].u_carbuf/u_sram/u_ram/wd_in[56]
  eco: 19 swaps in all

The hold misses were cleared (16 swaps); the setup misses were not, because
every cell on the ``car_ready`` path was already in its fastest flavour. The
route session, which resizes and buffers, was killed by the kernel for memory
(``runs/eco_01.rst``).

Sign-off
--------

``signoff run`` on the ECO's database, against link-09's views:

.. list-table::
   :header-rows: 1

   * - check
     - top-12
     - top-14
   * - slack
     - setup -0.3 ps (SS), hold -1.8 ps (FF)
     - setup -6.1 ps (SS, 5 endpoints, ``car_ready``), hold met
   * - electrical
     - 28 pins over the slew limit, ``scan_in[19]`` unbuffered
     - pass
   * - clocks
     - ``ring_clk`` slew 113.7 ps at TT
     - pass
   * - rtl
     - 522 of 4,949 registers differ
     - pass
   * - IR drop
     - 1.68%
     - 1.08%
   * - DRC
     - 0 judged violations
     - 38 of M6.W.3 and 10 of M7.W.3 on the clock trunk and H-tree
   * - levels
     - pass (link-08 PASS)
     - fail: link-09's run is FAIL (electrical)

Verdict: SIGNOFF FAIL on slack, drc, levels and record (the run was made with
a copy of the configuration pointed at ``build/top14``, which has no row in
``runs/signoff.csv``); 26 checks passed, among them electrical, clocks, rtl,
hold at every corner, LVS, IR, gate-level simulation, mutants and coverage.

The DRC markers are new: top-12 routed its trunk on M2 to M5, where the clock
rule's double width on M6 and M7 never applied. Once the trunk moved to M6
and M7, a width of twice the minimum broke the deck's rule against even
multiples. The rule is spacing only from the next run on.

Flat timing (``runs/flat_timing_excerpt.txt``) meets every link boundary
(worst +9.5 ps, scan into ``u_link1`` at FF) but misses on the carrier ports:
setup -8.6 ps at SS and hold -9.4 ps at FF, where the level's own run meets
hold. Both analyses now take the same DFE offset, so what remains is the
reference register that the port budgets count from, which differs between
the level and the flat design.

The ``car_ready`` path: the pop enable goes through two NOR2 gates and a
BUFx6f to 31 loads, then an OA211x2 with 7 fF of wire to the register's
input mux. Against the port budget, the launch counts from the mean register
late (derated up) and the capture from the output register early (derated
down), so this path alone loses about 40 ps to the derate.

Flat timing and the clock report are in ``runs/flat_timing_excerpt.txt`` and
``runs/clock_report.txt``.
