Top-16: clock nets routed first, routed and signed off against link-11
======================================================================

Top-16 is a development run, not a clean ``make signoff``: the top's flow
from commit ``6785be7`` against link-11's views (link-11 built again in the
same checkout, with the same result as in the second clean run), stopped at
global route, and from there with the clock-first hook of commit ``4104b68``
(``runs/clock_route_01.rst``). Flow threads: 12 for the link, 10 for the top,
12 for the top's sign-off run. Figures below name the step that made them.

Global and detailed route
-------------------------

.. image:: top16_routed.png
   :width: 640
   :alt: Routed top-16 (base/6_final, make top-image), the links along the south edge and the carrier buffer pairs along the north edge


The judge at global route is in ``runs/clock_route_01.rst`` (link pins 229.8
to 230.4 ps, no clock detour, setup -36.9 ps on ``car_ready``, hold +8.5 ps).
Detailed route: 9,929 violations after the first pass, 0 after the last, 44
minutes.

ECO
---

Swap session (``flow/scripts/eco_hold.tcl``, the final report's extraction)::

  eco: before, setup slow: 226 endpoints below zero, worst -32.49 ps
  eco: before, hold fast: 8 endpoints below zero, worst -8.38 ps   (carrier buffer 3's SRAM write data)
  eco: setup round 1, 29 cells swapped
  eco: setup round 2, 12 cells swapped
  eco: hold round 1, 40 cells swapped
  eco: after, setup slow: 47 endpoints below zero, worst -13.06 ps  (car_ready into carrier buffer 1)
  eco: after, hold fast: 0 endpoints below zero, worst 0.00 ps

The route session resized 13 cells on the ``car_ready`` enable paths (among
them the hold buffer that drives eleven of carrier buffer 6's output
multiplexers, BUFx2 to BUFx3 in SLVT) and added one hold buffer, then routed
again. Its detailed route stopped twice with DRT-1231 on nets that it had not
changed (``scan_en_tree_0_190_net``, then ``net10500``); the script destroyed
each net's wires and started again, as designed. Each attempt took about 15
minutes, and the third was stopped by hand so that the sign-off and the
project's checks could run in this session. The swap session's database is
therefore the ECO's result here (``eco_swap.odb`` as ``6_1_fill.odb``, then
the stock final report and GDS steps). The route session's own result is
unknown.

Sign-off and the project's checks
---------------------------------

See the sections below, written from the runs named in them.

Top sign-off
~~~~~~~~~~~~

``make signoff-top-run SIGNOFF_CORES=12`` (``signoff run
signoff/iqr_top.toml --record``), with a ``iqr_top:slack`` row added before
the run from the ECO's figure::

  OPEN  slack        41 of 42 items passed
        fail setup/func/SS: -0.013548 ns (at least 0), car_ready[1] to g_carbuf[1].u_carbuf/car_data[17]$_DFFE_PP_/D; 50 of 11014 endpoints miss, by 0.2379 ns in all
  SIGNOFF OPEN iqr_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off's ``report.json``)
     - top-16
     - top-15 (run of record)
   * - setup, SS / TT / FF
     - -13.5 / +68.3 / +103.8 ps
     - +3.7 / +79.3 / +114.6 ps
   * - hold, SS / TT / FF
     - +17.8 / +10.2 / +1.9 ps
     - +19.9 / +10.2 / +3.3 ps
   * - DRC, LVS, routing, router violations
     - 0, pass, pass, 0
     - the same
   * - IR drop
     - 1.71% (12.0 mV)
     - 1.71%
   * - clock latency, skew (sign-off's own clock figures, top alone)
     - 389.6 ps, 40.7 ps
     - not recorded
   * - placed cells, cell area, utilisation
     - 30,636, 4,333.1 um2, 68.6%
     - 30,530, 4,329.0 um2
   * - power (sign-off workload)
     - 167.8 mW
     - 167.8 mW

The figures that ``--record`` wrote to ``runs/signoff.csv`` were not
committed: that file keeps the run of record's figures, which the README's
table quotes.

The project's checks
~~~~~~~~~~~~~~~~~~~~

``make -j4 -k xcheck-netlist-top scan-shift flat-timing clock-report
check-targets`` on the sign-off outputs of link-11 and top-16
(``xcheck-rtl`` and ``xcheck-netlist-link`` had passed earlier in the same
checkout):

- ``flat-timing``: FAIL on setup only, -13.5 ps at SS in the functional mode
  on the same ``car_ready`` paths. Hold met at SS and FF in both modes:
  worst +1.9 ps at FF (in the top), lanes into the links +5.9 ps
  (``u_link1``) to +12.3 ps (``u_link3``) at FF, where top-15 read -1.5 ps
  into ``u_link1``. Excerpt: ``runs/flat_timing_excerpt_top16.txt``.
- ``clock-report``: FAIL, skew 103.1 ps (limit 100), insertion 447.8 ps
  (limit 595). The latest sinks are in ``u_link1`` (447.8 ps late); the H-tree
  reached the four link clock pins 9.2 ps apart after detailed routing
  (209.5 to 218.7 ps at its output), where global route had them within
  0.6 ps. The earliest are the registers under carrier buffer 7's FIFO entry
  2 gate (344.7 ps early). The links' own spread is 26.6 ps. Report:
  ``runs/clock_report_top16.txt``.
- ``check-targets``: PASS (hold buffers link 6.42%, top 6.44%, all 6.42%).
- ``scan-shift``: PASS at both levels.
- ``xcheck-netlist-top``: PASS (52 minutes).

What follows
------------

- ``car_ready``: balance the carrier output stages against the reference
  register at FF as well as at SS, or keep hold delay off the shared enable
  paths, before the next clean run.
- Link pin match: measure it after detailed routing in the flow, and find
  which of the H-tree's wires the detailed router lengthened.
- The ECO route session's DRT-1231 on untouched nets.
